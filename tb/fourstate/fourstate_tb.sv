// Four-state reset testbench
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF_NS = 0.4545;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int SWEEP_WAIT_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [39:0]  req_addr = '0;
  logic [10:0]  req_pc = '0;
  logic [3:0]   req_opcode = '0;
  logic         link_in_valid = 1'b0;
  logic [295:0] link_in_flit = '0;
  logic         link_out_valid;
  logic [295:0] link_out_flit;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [39:0]  rsp_addr;
  logic [3:0]   rsp_opcode;
  logic         rsp_hit;
  logic [3:0]   rsp_way;
  logic [2:0]   rsp_state;
  logic         rsp_victim_valid;
  logic [3:0]   rsp_victim_way;
  logic [28:0]  rsp_victim_tag;
  logic [2:0]   rsp_victim_state;
  logic [23:0]  rsp_error;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic         armed = 1'b0;
  int           unknown_samples = 0;
  int           samples = 0;

  // Run clk and pclk; tck stays parked low for the whole run
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  llc_slice dut (.*);

  // Report one control signal that holds an X or Z bit
  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("%t: UNKNOWN %s = %0b", $realtime, name, value);
      end
    end
  endtask

  // Sample the slice's control outputs and the MBIST status
  task automatic check_slice;
    samples++;
    check("req_ready", 64'(req_ready));
    check("rsp_valid", 64'(rsp_valid));
    check("rsp_hit", 64'(rsp_hit));
    check("rsp_victim_valid", 64'(rsp_victim_valid));
    check("link_out_valid", 64'(link_out_valid));
    check("apb_pready", 64'(apb_pready));
    check("apb_pslverr", 64'(apb_pslverr));
    check("tdo", 64'(tdo));
    check("scan_out", 64'(scan_out));
    check("u_tap.mbist_start", 64'(dut.u_tap.mbist_start));
    check("u_mbist_controller.done", 64'(dut.u_mbist_controller.done));
    check("u_mbist_controller.running", 64'(dut.u_mbist_controller.running));
    check("u_mbist_controller.mbist_enable", 64'(dut.u_mbist_controller.mbist_enable));
    check("u_mbist_controller.fail qualified by done",
          64'(dut.u_mbist_controller.fail & {56{dut.u_mbist_controller.done}}));
  endtask

  always @(negedge clk) begin
    if (armed) begin
      check_slice();
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      check_slice();
    end
  end

  // Sample each bank's control outputs
  for (genvar b = 0; b < 8; b++) begin : g_bank_watch
    always @(negedge clk) begin
      if (armed) begin
        check($sformatf("g_bank[%0d].rsp_valid", b), 64'(dut.g_bank[b].u_bank.rsp_valid));
        check($sformatf("g_bank[%0d].train_out_valid", b), 64'(dut.g_bank[b].u_bank.train_out_valid));
        check($sformatf("g_bank[%0d].sts_ready", b), 64'(dut.g_bank[b].u_bank.sts_ready));
        check($sformatf("g_bank[%0d].sts_inject_done", b), 64'(dut.g_bank[b].u_bank.sts_inject_done));
        check($sformatf("g_bank[%0d].mbist_fail", b), 64'(dut.g_bank[b].u_bank.mbist_fail));
      end
    end
  end

  // Wait for req_ready after a main reset and print the cycles it took
  task automatic wait_ready(input string label);
    int cycles;
    cycles = 0;
    while (req_ready !== 1'b1 && cycles < SWEEP_WAIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (req_ready === 1'b1) begin
      $display("%t: %s: req_ready high %0d cycles after release", $realtime, label, cycles);
    end else begin
      $display("%t: %s: req_ready still %b after %0d cycles", $realtime, label, req_ready, cycles);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("%t: start with every register unknown, tck parked low", $realtime);
    repeat (4) @(posedge clk);

    // Apply all three resets together
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    $display("%t: power-on reset asserted (rst_n, presetn, trst_n)", $realtime);
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    armed = 1'b1;
    $display("%t: power-on reset released, checking from here on", $realtime);
    wait_ready("power-on reset");
    repeat (16) @(posedge clk);

    // Apply the main reset alone
    @(negedge clk);
    rst_n = 1'b0;
    $display("%t: rst_n asserted alone", $realtime);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("%t: rst_n released", $realtime);
    wait_ready("main reset");
    repeat (16) @(posedge clk);

    // Apply the APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    $display("%t: presetn asserted alone", $realtime);
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    $display("%t: presetn released", $realtime);
    repeat (8) @(posedge pclk);

    // Apply the TAP reset alone, with no tck edge before or after it
    #3.3;
    trst_n = 1'b0;
    $display("%t: trst_n asserted alone", $realtime);
    #20;
    trst_n = 1'b1;
    $display("%t: trst_n released", $realtime);
    repeat (8) @(posedge pclk);

    $display("%0d samples, %0d unknown values", samples, unknown_samples);
    if (unknown_samples == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
