// MBIST through the TAP on the final netlist

module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DDC_0001;
  localparam int BANKS = 8;
  localparam int BANK_MACROS = 7;
  localparam int MACROS = BANKS * BANK_MACROS;
  localparam int STATUS_BITS = 1 + MACROS;

  // Limits in clk cycles
  localparam int CYCLE_LIMIT = 40000;
  localparam int READY_LIMIT = 2000;
  localparam int WATCHDOG = 60000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic req_ready;
  logic tms;
  logic tdi;
  logic tdo;

  longint cycle = 0;
  int errors = 0;

  // Hold every functional input idle; only the TAP is driven
  llc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (1'b0),
    .req_ready        (req_ready),
    .req_addr         (40'b0),
    .req_pc           (11'b0),
    .req_opcode       (4'b0),
    .link_in_valid    (1'b0),
    .link_in_flit     (296'b0),
    .link_out_valid   (),
    .link_out_flit    (),
    .rsp_valid        (),
    .rsp_ready        (1'b1),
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
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'b0),
    .apb_pwdata       (32'b0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (32'b0),
    .scan_out         ()
  );

  jtag_master u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // Clocks at their functional periods, asynchronous to each other
  always #0.4545ns clk = !clk;

  initial begin
    #1.3ns;
    forever #2.5ns pclk = !pclk;
  end

  initial begin
    #3.7ns;
    forever #10ns tck = !tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string macro_name(input int index);
    string names [BANK_MACROS] = '{"tag macro 0", "tag macro 1", "tag macro 2", "tag macro 3", "age", "history",
                                   "predictor"};
    return $sformatf("bank %0d %s", index / BANK_MACROS, names[index % BANK_MACROS]);
  endfunction

  function automatic string listed(input logic [MACROS-1:0] fails);
    string text = "";
    for (int i = 0; i < MACROS; i++) begin
      if (fails[i] !== 1'b0) begin
        text = {text, text == "" ? "" : ", ", macro_name(i)};
      end
    end
    return text == "" ? "every macro passes" : text;
  endfunction

  // Plant the fault that the plusargs name
  task automatic plant();
    string kind = "none";
    int bank = 0;
    int macro = 0;
    int row = 0;
    int bit_index = 0;
    int value = 0;
    int rise = 1;
    int victim_row = 0;
    int victim_bit = 0;
    int found = 1;
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("macro=%d", macro));
    void'($value$plusargs("row=%d", row));
    void'($value$plusargs("bit=%d", bit_index));
    void'($value$plusargs("value=%d", value));
    void'($value$plusargs("rise=%d", rise));
    void'($value$plusargs("victim_row=%d", victim_row));
    void'($value$plusargs("victim_bit=%d", victim_bit));
    case (kind)
      "none": $display("mbist_netlist: no fault planted");
      "stuck": begin
        found = macro_fault::plant_stuck(bank, macro, row, bit_index, value[0]);
        $display("mbist_netlist: bit %0d of row %0d stuck at %0d in %s", bit_index, row, value,
                 macro_name(bank * BANK_MACROS + macro));
      end
      "coupling": begin
        found = macro_fault::plant_coupling(bank, macro, row, bit_index, rise[0], victim_row, victim_bit, value[0]);
        $display("mbist_netlist: a %s of bit %0d of row %0d forces bit %0d of row %0d to %0d in %s",
                 rise[0] ? "rise" : "fall", bit_index, row, victim_bit, victim_row, value,
                 macro_name(bank * BANK_MACROS + macro));
      end
      default: fail($sformatf("unknown fault %s", kind));
    endcase
    if (found != 1) begin
      fail($sformatf("the fault matched %0d of %0d macro models, expected one", found, macro_fault::places.size()));
    end
  endtask

  // Fail bits that the plusargs expect
  function automatic logic [MACROS-1:0] expected_fails();
    int bank = -1;
    int macro = -1;
    logic [MACROS-1:0] fails = '0;
    void'($value$plusargs("expect_bank=%d", bank));
    void'($value$plusargs("expect_macro=%d", macro));
    if (bank >= 0 && macro >= 0) begin
      fails[bank * BANK_MACROS + macro] = 1'b1;
    end
    return fails;
  endfunction

  task automatic scan_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    u_jtag.scan_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // Reset, then run MBIST as a tester does: start bit, poll done, read the fail bits
  initial begin : run
    logic [63:0] data;
    logic [MACROS-1:0] expected;
    logic [MACROS-1:0] fails;
    longint tap_start;
    longint tap_end;
    longint start_cycle;
    longint done_cycle;
    int polls = 0;
    int waited = 0;

    // Release the resets and wait for the power-on clear sweep
    repeat (12) @(posedge clk);
    if (macro_fault::places.size() != MACROS) begin
      fail($sformatf("%0d macro models enrolled, expected %0d", macro_fault::places.size(), MACROS));
    end
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (req_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready still %b %0d cycles after rst_n rose", req_ready, waited));
    end else begin
      $display("mbist_netlist: req_ready rose %0d cycles after rst_n", waited);
    end
    plant();
    expected = expected_fails();

    // Identify the TAP
    u_jtag.idle();
    tap_start = cycle;
    u_jtag.scan_dr(32, 64'b0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", data[31:0], IDCODE_VALUE));
    end else begin
      $display("mbist_netlist: IDCODE %h", data[31:0]);
    end

    // Write the start bit
    scan_instruction(IR_MBIST_CONTROL);
    u_jtag.scan_dr(1, 64'b1, data);
    start_cycle = cycle;
    $display("mbist_netlist: start bit written at cycle %0d", start_cycle);

    // Poll done
    scan_instruction(IR_MBIST_STATUS);
    do begin
      u_jtag.scan_dr(1, 64'b0, data);
      polls++;
    end while (data[0] !== 1'b1 && cycle - tap_start < CYCLE_LIMIT);
    done_cycle = cycle;
    if (data[0] !== 1'b1) begin
      fail($sformatf("done still %b after %0d polls", data[0], polls));
    end else begin
      $display("mbist_netlist: done seen after %0d polls, %0d cycles after the start bit", polls,
               done_cycle - start_cycle);
    end

    // Read every fail bit
    u_jtag.scan_dr(STATUS_BITS, 64'b0, data);
    tap_end = cycle;
    fails = data[STATUS_BITS-1:1];
    $display("mbist_netlist: status done %b, fail bits %h (%s)", data[0], fails, listed(fails));
    if (data[0] !== 1'b1) begin
      fail("done fell before the fail bits were read");
    end
    if (fails !== expected) begin
      fail($sformatf("fail bits %h, expected %h (%s)", fails, expected, listed(expected)));
    end
    if (req_ready !== 1'b1) begin
      fail("req_ready low after the test and its clear sweep");
    end

    // Report
    $display("mbist_netlist: %0d clk cycles through the TAP, from the IDCODE scan to the end of the status read",
             tap_end - tap_start);
    if (tap_end - tap_start >= CYCLE_LIMIT) begin
      fail($sformatf("the test took %0d cycles, limit %0d", tap_end - tap_start, CYCLE_LIMIT));
    end
    macro_fault::remove();
    if (errors == 0) begin
      $display("MBIST NETLIST PASS");
    end else begin
      $display("MBIST NETLIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 0.909ns);
    fail($sformatf("watchdog: no verdict after %0d cycles", WATCHDOG));
    $display("MBIST NETLIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
