// Bad four-state case: TAP reset never asserted

module fourstate_tap_reset_held;

  // Hold trst_n high from the start, so that with tck parked the TAP never leaves its unknown state
  initial begin
    force fourstate_tb.trst_n = 1'b1;
  end

endmodule
