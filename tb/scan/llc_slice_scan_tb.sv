// Slice scan shift bench

module llc_slice_scan_tb;

  logic clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  scan_checker #(
    .CHAINS (32)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Pulse clk and pclk from one edge, as the tester does in shift, and hold the TAP in reset
  llc_slice dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .req_valid        (1'b0),
    .req_ready        (),
    .req_addr         ('0),
    .req_pc           ('0),
    .req_opcode       ('0),
    .link_in_valid    (1'b0),
    .link_in_flit     ('0),
    .link_out_valid   (),
    .link_out_flit    (),
    .rsp_valid        (),
    .rsp_ready        (1'b0),
    .rsp_addr         (),
    .rsp_opcode       (),
    .rsp_hit          (),
    .rsp_way          (),
    .rsp_state        (),
    .rsp_victim_valid (),
    .rsp_victim_way   (),
    .rsp_victim_tag   (),
    .rsp_victim_state (),
    .rsp_error        (),
    .pclk             (clk),
    .presetn          (1'b0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .tck              (1'b0),
    .trst_n           (1'b0),
    .tms              (1'b0),
    .tdi              (1'b0),
    .tdo              (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
