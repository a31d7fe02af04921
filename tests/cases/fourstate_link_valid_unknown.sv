// Bad four-state case: unknown link valid

module fourstate_link_valid_unknown;

  // Drive link_in_valid unknown after the power-on reset; the link stages have no reset to hide it
  initial begin
    wait (fourstate_tb.armed);
    force fourstate_tb.link_in_valid = 1'bx;
  end

endmodule
