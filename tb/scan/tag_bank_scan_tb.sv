// Tag bank scan shift bench

module tag_bank_scan_tb;

  logic clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_checker #(
    .CHAINS (4)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift with every other input held low
  tag_bank dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (1'b0),
    .req_set          ('0),
    .req_tag          ('0),
    .req_pc           ('0),
    .req_opcode       ('0),
    .rsp_valid        (),
    .rsp_hit          (),
    .rsp_way          (),
    .rsp_state        (),
    .rsp_victim_valid (),
    .rsp_victim_way   (),
    .rsp_victim_tag   (),
    .rsp_victim_state (),
    .rsp_error        (),
    .train_out_valid  (),
    .train_out_index  (),
    .train_out_up     (),
    .train_in_valid   (1'b0),
    .train_in_index   ('0),
    .train_in_up      (1'b0),
    .mbist_enable     (1'b0),
    .mbist_valid      (1'b0),
    .mbist_write      (1'b0),
    .mbist_addr       ('0),
    .mbist_invert     (1'b0),
    .mbist_checker    (1'b0),
    .mbist_clear      (1'b0),
    .mbist_fail       (),
    .cfg_inject_valid (1'b0),
    .cfg_inject_mask  ('0),
    .sts_inject_done  (),
    .sts_ready        ()
  );

endmodule
