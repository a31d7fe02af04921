// Cache slice testbench

module llc_tb;

  import llc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CORRECTED = 12'h010;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_TRAIN_UP = 12'h018;
  localparam logic [11:0] REG_TRAIN_DOWN = 12'h01C;
  localparam logic [11:0] REG_TRAIN_DROPPED = 12'h020;
  localparam logic [11:0] REG_INJECT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_0001;
  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_SNAPSHOT_BUSY = 32'h2;
  localparam logic [31:0] STATUS_INJECT_PENDING = 32'h4;
  localparam logic [31:0] STATUS_MBIST_RUNNING = 32'h8;
  localparam logic [31:0] STATUS_ALL = 32'hF;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam logic [11:0] COUNTER_REGISTERS [5] = '{REG_CORRECTED, REG_UNCORRECTABLE, REG_TRAIN_UP, REG_TRAIN_DOWN,
                                                    REG_TRAIN_DROPPED};
  localparam int INJECT_ARM = 31;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DDC_0001;
  localparam int MBIST_STATUS_BITS = 1 + BANKS * BANK_MACROS;
  localparam int MARCH_OPERATIONS = 2 * 10 * SETS;

  // PC signatures by use
  localparam logic [PC_WIDTH-1:0] PC_NEUTRAL = 11'h001;
  localparam logic [PC_WIDTH-1:0] PC_FILLER = 11'h002;
  localparam logic [PC_WIDTH-1:0] PC_SCRATCH = 11'h003;
  localparam logic [PC_WIDTH-1:0] PC_PROTOCOL = 11'h080;
  localparam logic [PC_WIDTH-1:0] PC_TRACE = 11'h0A0;
  localparam logic [PC_WIDTH-1:0] PC_AVERSE = 11'h100;
  localparam logic [PC_WIDTH-1:0] PC_INTERLEAVE = 11'h200;
  localparam logic [PC_WIDTH-1:0] PC_REUSE = 11'h280;
  localparam logic [PC_WIDTH-1:0] PC_LOOP = 11'h300;
  localparam logic [PC_WIDTH-1:0] PC_LOOP_CROWDED = 11'h500;
  localparam logic [PC_WIDTH-1:0] PC_WORKLOAD = 11'h400;
  localparam logic [PC_WIDTH-1:0] PC_LATENCY = 11'h600;
  localparam logic [PC_WIDTH-1:0] PC_DROP = 11'h700;
  localparam logic [PC_WIDTH-1:0] PC_WINDOW_RETURN = 11'h010;
  localparam logic [PC_WIDTH-1:0] PC_WINDOW_FILLER = 11'h020;
  localparam logic [PC_WIDTH-1:0] PC_WINDOW = 11'h040;
  localparam logic [PC_WIDTH-1:0] PC_DISTANCE = 11'h060;
  localparam logic [PC_WIDTH-1:0] PC_OPTGEN = 11'h040;
  localparam logic [PC_WIDTH-1:0] PC_OPTGEN_EVEN = 11'h790;
  localparam logic [PC_WIDTH-1:0] PC_QUEUE = 11'h700;
  localparam logic [PC_WIDTH-1:0] PC_OTHER_SET = 11'h7D0;

  // Tags by use. Lines of one sampled set differ only in their low bits, so each has its own history row.
  localparam logic [TAG_WIDTH-1:0] TAG_SAMPLED = 29'h0400_0000;
  localparam logic [TAG_WIDTH-1:0] TAG_BACKGROUND = 29'h0000_1000;
  localparam logic [TAG_WIDTH-1:0] TAG_FRESH = 29'h1000_0000;

  // Sets by use
  localparam int SET_SAMPLED_0 = 0;
  localparam int SET_SAMPLED_1 = SETS / SAMPLED_SETS;
  localparam int SET_PROBE = 40;
  localparam int SET_LATENCY_PROBE = 41;
  localparam int SET_WAYS = 60;
  localparam int SET_UNSAMPLED = 77;

  // Drive and sample points after the rising edge of clk
  localparam realtime DRIVE_DELAY = 0.12ns;
  localparam realtime SAMPLE_DELAY = 0.18ns;
  localparam int MAX_ERRORS = 20;
  localparam int RESULT_BITS = ERROR_WIDTH + 2 * WAY_BITS + 2 * STATE_WIDTH + TAG_WIDTH + 2;
  localparam int FIELD_BITS = ADDR_WIDTH + OPCODE_WIDTH + RESULT_BITS;
  localparam int RESET_RESULT_LIMIT = 8;
  localparam int STATUS_LAG = 8;

  typedef struct {
    logic [ADDR_WIDTH-1:0]   address;
    logic [PC_WIDTH-1:0]     pc;
    logic [OPCODE_WIDTH-1:0] opcode;
    int                      gap;
    int                      mark;
  } request_t;

  typedef struct {
    request_t request;
    longint   accept;
    realtime  accept_time;
    bit       cleared;
  } flight_t;

  // One step of a line-protocol case and its expected result
  typedef struct {
    logic [OPCODE_WIDTH-1:0] opcode;
    bit                      hit;
    logic [STATE_WIDTH-1:0]  state;
    bit                      victim_valid;
    logic [STATE_WIDTH-1:0]  victim_state;
  } step_t;

  typedef struct {
    longint                 accept;
    realtime                accept_time;
    longint                 result;
    logic                   hit;
    logic [WAY_BITS-1:0]    way;
    logic [STATE_WIDTH-1:0] state;
    logic                   victim_valid;
    logic [WAY_BITS-1:0]    victim_way;
    logic [TAG_WIDTH-1:0]   victim_tag;
    logic [STATE_WIDTH-1:0] victim_state;
    logic [ERROR_WIDTH-1:0] error;
  } observation_t;

  // Clocks and resets
  real  clk_period;
  logic clk;
  logic pclk;
  logic tck;
  logic rst_n;
  logic presetn;
  logic trst_n;

  // Mesh stop
  logic                    req_valid;
  logic                    req_ready;
  logic [ADDR_WIDTH-1:0]   req_addr;
  logic [PC_WIDTH-1:0]     req_pc;
  logic [OPCODE_WIDTH-1:0] req_opcode;

  // Mesh link
  logic                  link_in_valid;
  logic [FLIT_WIDTH-1:0] link_in_flit;
  logic                  link_out_valid;
  logic [FLIT_WIDTH-1:0] link_out_flit;
  logic                  link_enable = 1'b1;

  // Data array
  logic                    rsp_valid;
  logic                    rsp_ready;
  logic [ADDR_WIDTH-1:0]   rsp_addr;
  logic [OPCODE_WIDTH-1:0] rsp_opcode;
  logic                    rsp_hit;
  logic [WAY_BITS-1:0]     rsp_way;
  logic [STATE_WIDTH-1:0]  rsp_state;
  logic                    rsp_victim_valid;
  logic [WAY_BITS-1:0]     rsp_victim_way;
  logic [TAG_WIDTH-1:0]    rsp_victim_tag;
  logic [STATE_WIDTH-1:0]  rsp_victim_state;
  logic [ERROR_WIDTH-1:0]  rsp_error;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // JTAG and scan
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  llc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_addr         (req_addr),
    .req_pc           (req_pc),
    .req_opcode       (req_opcode),
    .link_in_valid    (link_in_valid),
    .link_in_flit     (link_in_flit),
    .link_out_valid   (link_out_valid),
    .link_out_flit    (link_out_flit),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_addr         (rsp_addr),
    .rsp_opcode       (rsp_opcode),
    .rsp_hit          (rsp_hit),
    .rsp_way          (rsp_way),
    .rsp_state        (rsp_state),
    .rsp_victim_valid (rsp_victim_valid),
    .rsp_victim_way   (rsp_victim_way),
    .rsp_victim_tag   (rsp_victim_tag),
    .rsp_victim_state (rsp_victim_state),
    .rsp_error        (rsp_error),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  jtag_master u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  link_checker u_link (
    .clk            (clk),
    .enable         (link_enable),
    .link_in_valid  (link_in_valid),
    .link_in_flit   (link_in_flit),
    .link_out_valid (link_out_valid),
    .link_out_flit  (link_out_flit)
  );

  llc_reference u_reference ();

  // Run state
  string   test_name = "workload";
  int      errors = 0;
  longint  cycle = 0;
  realtime edge_time = 0;
  bit      clocks_running = 1'b0;
  bit      monitor_on = 1'b0;

  // Request and result queues
  request_t      pending [$];
  flight_t       flight [$];
  observation_t  marked [int];
  request_t      presented;
  bit            presenting = 1'b0;
  longint        last_accept = 0;
  longint        accepted_count = 0;
  longint        result_count = 0;
  bit            req_fire = 1'b0;
  bit            rsp_fire = 1'b0;
  int            rsp_ready_percent = 100;
  bit            hold_seen = 1'b0;
  logic [FIELD_BITS-1:0] held_fields = '0;

  // Main reset and MBIST bookkeeping
  bit      main_reset_active = 1'b1;
  bit      results_stopped = 1'b0;
  bit      results_in_reset = 1'b0;
  longint  main_reset_assert_cycle = 0;
  int      reset_result_limit = RESET_RESULT_LIMIT;
  longint  main_reset_release_cycle = 0;
  longint  ready_rise_cycle = 0;
  bit      ready_seen = 1'b0;
  longint  first_accept_cycle = 0;
  bit      first_accept_seen = 1'b0;
  bit      mbist_fence = 1'b0;
  longint  mbist_fence_cycle = 0;
  longint  mbist_start_cycle = 0;
  bit      mbist_started = 1'b0;

  // Background traffic
  bit             background_on = 1'b0;
  bit [BANKS-1:0] background_banks = '1;
  int             background_gap = 1;
  int             fresh_tag = 0;
  int             next_mark = 1;
  int             trace_pc = 0;

  // Directed cases
  step_t   steps [$];
  longint  training_base [5];

  // Last sampled line of each bank's OPTgen pattern
  int                   optgen_last_set [BANKS];
  logic [TAG_WIDTH-1:0] optgen_last_tag [BANKS];

  // Errors and the verdict

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (flight.size() != 0 || pending.size() != 0 || presenting) begin
      fail($sformatf("%0d requests without a result and %0d not sent at the end", flight.size(), pending.size()));
    end
    if (u_link.errors != 0) begin
      fail($sformatf("%0d mesh link flits wrong", u_link.errors));
    end
    if (u_apb.stalls != 0) begin
      fail($sformatf("apb_pready low in %0d access-phase cycles while presetn was high", u_apb.stalls));
    end
    $display("summary: %0d requests, %0d results, %0d link flits checked, largest candidate set %0d, %0d cycles",
             accepted_count, result_count, u_link.flits, u_reference.largest_candidates, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    clk_period = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period));
    clocks_running = 1'b1;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1'b1;
        #(clk_period - clk_period / 2.0);
        clk = 1'b0;
      end
      begin
        #1.3ns;
        forever begin
          pclk = 1'b1;
          #2.5ns;
          pclk = 1'b0;
          #2.5ns;
        end
      end
      begin
        #3.7ns;
        forever begin
          tck = 1'b1;
          #10ns;
          tck = 1'b0;
          #10ns;
        end
      end
    join_none
  end

  // Address fields

  function automatic logic [ADDR_WIDTH-1:0] address(input int bank, input int set, input logic [TAG_WIDTH-1:0] tag);
    return {tag, SET_BITS'(set), BANK_BITS'(bank)};
  endfunction

  function automatic logic [TAG_WIDTH-1:0] new_tag();
    fresh_tag++;
    return TAG_FRESH + TAG_WIDTH'(fresh_tag);
  endfunction

  function automatic int new_mark();
    next_mark++;
    return next_mark;
  endfunction

  function automatic logic [PC_WIDTH-1:0] new_trace_pc();
    trace_pc++;
    return PC_TRACE + PC_WIDTH'(trace_pc);
  endfunction

  function automatic void send(input int bank, input int set, input logic [TAG_WIDTH-1:0] tag,
                               input logic [PC_WIDTH-1:0] pc, input logic [OPCODE_WIDTH-1:0] opcode,
                               input int gap = 1, input int mark = 0);
    request_t request;
    request.address = address(bank, set, tag);
    request.pc = pc;
    request.opcode = opcode;
    request.gap = gap;
    request.mark = mark;
    pending.push_back(request);
  endfunction

  // Take handshakes, check the ports, drive the next cycle

  function automatic void accept_request();
    flight_t entry;
    entry.request = presented;
    entry.accept = cycle;
    entry.accept_time = edge_time;
    entry.cleared = 1'b0;
    if (mbist_fence && cycle > mbist_fence_cycle) begin
      entry.cleared = 1'b1;
      mbist_fence = 1'b0;
      if (cycle < mbist_start_cycle + MARCH_OPERATIONS) begin
        fail($sformatf("request accepted %0d cycles after the MBIST start, before the March test could end",
                       cycle - mbist_start_cycle));
      end
    end
    if (!first_accept_seen) begin
      first_accept_seen = 1'b1;
      first_accept_cycle = cycle;
    end
    flight.push_back(entry);
    last_accept = cycle;
    accepted_count++;
    presenting = 1'b0;
  endfunction

  function automatic void take_result(input logic [FIELD_BITS-1:0] fields);
    flight_t entry;
    observation_t observation;
    logic [ADDR_WIDTH-1:0] result_address;
    logic [OPCODE_WIDTH-1:0] result_opcode;
    logic [RESULT_BITS-1:0] result_bits;
    string report;

    {result_address, result_opcode, result_bits} = fields;
    result_count++;
    if (flight.size() == 0) begin
      fail($sformatf("result for address %h with no request in flight", result_address));
      return;
    end
    entry = flight.pop_front();
    if (entry.cleared) begin
      u_reference.reset_arrays();
    end
    if ($isunknown(fields)) begin
      fail($sformatf("result fields unknown for address %h: %b", entry.request.address, fields));
      return;
    end
    if (result_address !== entry.request.address || result_opcode !== entry.request.opcode) begin
      fail($sformatf("result names address %h opcode %0d, expected address %h opcode %0d (request order)",
                     result_address, result_opcode, entry.request.address, entry.request.opcode));
    end
    if (!u_reference.check(entry.request.address, entry.request.pc, entry.request.opcode, entry.accept, cycle,
                           result_bits, report)) begin
      fail({"result: ", report});
    end
    {observation.hit, observation.way, observation.state, observation.victim_valid, observation.victim_way,
     observation.victim_tag, observation.victim_state, observation.error} = result_bits;
    observation.accept = entry.accept;
    observation.accept_time = entry.accept_time;
    observation.result = cycle;
    if (entry.request.mark != 0) begin
      marked[entry.request.mark] = observation;
    end
  endfunction

  function automatic void drive_request();
    if (presenting) begin
      return;
    end
    if (pending.size() > 0 && cycle + 1 >= last_accept + pending[0].gap) begin
      presented = pending.pop_front();
      presenting = 1'b1;
      req_valid = 1'b1;
      req_addr = presented.address;
      req_pc = presented.pc;
      req_opcode = presented.opcode;
    end else begin
      req_valid = 1'b0;
      req_addr = {$urandom(), $urandom()};
      req_pc = $urandom();
      req_opcode = $urandom();
    end
  endfunction

  initial begin : cycle_loop
    logic [FIELD_BITS-1:0] fields;

    req_valid = 1'b0;
    req_addr = '0;
    req_pc = '0;
    req_opcode = '0;
    rsp_ready = 1'b0;
    fields = '0;
    wait (clocks_running);
    forever begin
      @(posedge clk);
      cycle++;
      edge_time = $realtime;
      #(DRIVE_DELAY);

      // Handshakes of the edge just passed
      if (req_fire) begin
        accept_request();
      end
      if (rsp_fire) begin
        take_result(fields);
      end

      drive_request();
      rsp_ready = monitor_on && ($urandom_range(99) < rsp_ready_percent);
      #(SAMPLE_DELAY);

      // Handshakes of the coming edge
      req_fire = req_valid === 1'b1 && req_ready === 1'b1;
      fields = {rsp_addr, rsp_opcode, rsp_hit, rsp_way, rsp_state, rsp_victim_valid, rsp_victim_way, rsp_victim_tag,
                rsp_victim_state, rsp_error};
      rsp_fire = 1'b0;
      if (monitor_on && rsp_valid === 1'b1) begin
        rsp_fire = rsp_ready === 1'b1;
      end

      // Results are held while rsp_ready is low
      if (monitor_on && !main_reset_active && hold_seen) begin
        if (rsp_valid !== 1'b1) begin
          fail("rsp_valid fell before rsp_ready took the result");
        end else if (fields !== held_fields) begin
          fail("rsp fields changed while rsp_valid was high and rsp_ready low");
        end
      end
      hold_seen = monitor_on && !main_reset_active && rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      held_fields = fields;

      // Check the ports in a main reset
      if (rst_n !== 1'b1) begin
        if (req_ready !== 1'b0) begin
          fail("req_ready high while rst_n is low");
        end
        if (monitor_on && rsp_valid !== 1'b0) begin
          results_in_reset = 1'b1;
          if (results_stopped) begin
            fail("rsp_valid rose again during the main reset");
          end else if (cycle > main_reset_assert_cycle + reset_result_limit) begin
            fail($sformatf("rsp_valid still high %0d cycles into the main reset", cycle - main_reset_assert_cycle));
          end
        end else if (!results_stopped) begin
          results_stopped = 1'b1;
          if (results_in_reset) begin
            $display("rsp_valid low %0d cycles after rst_n was asserted", cycle - main_reset_assert_cycle);
          end
        end
      end

      // Note the first ready after a main reset
      if (!ready_seen && req_ready === 1'b1 && rst_n === 1'b1) begin
        ready_seen = 1'b1;
        ready_rise_cycle = cycle + 1;
      end
    end
  end

  // Background traffic

  function automatic logic [OPCODE_WIDTH-1:0] random_opcode();
    int pick = $urandom_range(99);
    if (pick < 40) begin
      return OP_READ_SHARED;
    end
    if (pick < 60) begin
      return OP_READ_UNIQUE;
    end
    if (pick < 74) begin
      return OP_WRITE_BACK;
    end
    if (pick < 80) begin
      return OP_EVICT_CLEAN;
    end
    if (pick < 88) begin
      return OP_FLUSH;
    end
    if (pick < 95) begin
      return OP_PROBE;
    end
    return OPCODE_WIDTH'($urandom_range(15, 6));
  endfunction

  function automatic int random_bank(input bit [BANKS-1:0] banks);
    int bank;
    do begin
      bank = $urandom_range(BANKS - 1);
    end while (!banks[bank]);
    return bank;
  endfunction

  initial begin : background
    wait (clocks_running);
    forever begin
      @(posedge clk);
      if (background_on && pending.size() < 4) begin
        send(random_bank(background_banks), $urandom_range(3, 1), TAG_BACKGROUND + TAG_WIDTH'($urandom_range(13)),
             PC_NEUTRAL + PC_WIDTH'($urandom_range(3) * 8), random_opcode(), background_gap);
      end
    end
  end

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int extra = 16);
    while (pending.size() > 0 || presenting || flight.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(extra);
  endtask

  // Requests taken at the next count rising edges
  task automatic count_accepts(input int count, output longint taken);
    longint start_count;
    @(posedge clk);
    #(DRIVE_DELAY + SAMPLE_DELAY);
    start_count = accepted_count;
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY + SAMPLE_DELAY);
    taken = accepted_count - start_count;
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait_idle();
  endtask

  // Resets

  task automatic drive_main_reset(input bit value);
    @(posedge clk);
    #(DRIVE_DELAY / 2);
    if (!value && rst_n === 1'b1) begin
      main_reset_active = 1'b1;
      results_stopped = 1'b0;
      results_in_reset = 1'b0;
      main_reset_assert_cycle = cycle;
    end
    if (value && rst_n !== 1'b1) begin
      main_reset_release_cycle = cycle;
      flight.delete();
      hold_seen = 1'b0;
      ready_seen = 1'b0;
      first_accept_seen = 1'b0;
      mbist_fence = 1'b0;
      u_reference.reset_arrays();
      u_reference.reset_counts();
      main_reset_active = 1'b0;
    end
    rst_n = value;
  endtask

  // Wait for the clear sweep after a main reset and check its length
  task automatic wait_main_ready(input string where);
    int limit = 4 * CLEAR_CYCLES + 200;
    while (!ready_seen && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (!ready_seen) begin
      fail($sformatf("%s: req_ready never rose after the main reset", where));
    end else if (ready_rise_cycle - main_reset_release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("%s: req_ready rose %0d cycles after rst_n, before the %0d-cycle clear sweep could end", where,
                     ready_rise_cycle - main_reset_release_cycle, CLEAR_CYCLES));
    end else begin
      $display("%s: req_ready rose %0d cycles after rst_n was released", where,
               ready_rise_cycle - main_reset_release_cycle);
    end
  endtask

  // Reset every domain, then measure the unloaded latency
  task automatic start_run(input int sweep_injection_bank);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    main_reset_active = 1'b1;
    wait_cycles(12);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    drive_main_reset(1'b1);
    wait_cycles(3);
    monitor_on = 1'b1;
    if (sweep_injection_bank >= 0) begin
      wait_cycles(20);
      arm_injection(sweep_injection_bank, 7'h01);
    end
    wait_main_ready("power-on reset");
    send(0, 1, new_tag(), PC_NEUTRAL, OP_PROBE);
    wait_idle(4);
    $display("unloaded latency from request to result: %0d cycles", u_reference.latency);
  endtask

  // APB access

  task automatic apb_read(input logic [11:0] register, output logic [31:0] data);
    bit error;
    u_apb.read(register, data, error);
    if (error) begin
      fail($sformatf("APB read of %h answered pslverr", register));
    end
    if ($isunknown(data)) begin
      fail($sformatf("APB read of %h returned unknown bits %b", register, data));
    end
  endtask

  task automatic apb_write(input logic [11:0] register, input logic [31:0] data);
    bit error;
    u_apb.write(register, data, error);
    if (error) begin
      fail($sformatf("APB write of %h answered pslverr", register));
    end
  endtask

  task automatic apb_expect(input logic [11:0] register, input logic [31:0] expected, input logic [31:0] mask,
                            input string where);
    logic [31:0] data;
    apb_read(register, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", where, register, data, expected, mask));
    end
  endtask

  // Copy the counters through the snapshot handshake
  task automatic snapshot(input bit clear, output longint counts [5], output bit ok);
    logic [31:0] status;
    logic [31:0] data;
    int polls = 0;
    apb_write(REG_CONTROL, clear ? CONTROL_SNAPSHOT | CONTROL_CLEAR : CONTROL_SNAPSHOT);
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status & STATUS_SNAPSHOT_BUSY) != 0 && polls < 200);
    ok = (status & STATUS_SNAPSHOT_BUSY) == 0;
    for (int i = 0; i < 5; i++) begin
      apb_read(COUNTER_REGISTERS[i], data);
      counts[i] = data;
    end
  endtask

  // Compare the counters with the model once traffic has settled
  task automatic check_counts(input string where, input bit drops_expected = 1'b0);
    longint counts [5];
    bit ok;
    wait_idle(40);
    snapshot(1'b0, counts, ok);
    if (!ok) begin
      fail($sformatf("%s: snapshot busy never cleared", where));
      return;
    end
    $display("%s: counters corrected %0d uncorrectable %0d up %0d down %0d dropped %0d, candidate states up to %0d",
             where, counts[0], counts[1], counts[2], counts[3], counts[4], u_reference.largest_candidates);
    if (counts[0] != u_reference.corrected_count || counts[1] != u_reference.uncorrectable_count) begin
      fail($sformatf("%s: error counters %0d corrected, %0d uncorrectable, expected %0d and %0d", where, counts[0],
                     counts[1], u_reference.corrected_count, u_reference.uncorrectable_count));
    end
    if (counts[2] != u_reference.up_count || counts[3] != u_reference.down_count) begin
      fail($sformatf("%s: training counters up %0d down %0d, expected up %0d down %0d", where, counts[2], counts[3],
                     u_reference.up_count, u_reference.down_count));
    end
    if (!drops_expected && counts[4] != 0) begin
      fail($sformatf("%s: %0d training decisions dropped without contention", where, counts[4]));
    end
    if (drops_expected && counts[4] == 0) begin
      fail($sformatf("%s: no training decision dropped though four banks decided every cycle", where));
    end
  endtask

  // Directed-case checks

  function automatic bit marked_result(input int mark, input string where, output observation_t seen);
    if (!marked.exists(mark)) begin
      fail($sformatf("%s: no result", where));
      return 1'b0;
    end
    seen = marked[mark];
    return 1'b1;
  endfunction

  function automatic void expect_line(input int mark, input string where, input bit hit, input int way,
                                      input logic [STATE_WIDTH-1:0] state);
    observation_t seen;
    if (!marked_result(mark, where, seen)) begin
      return;
    end
    if (seen.hit !== hit || seen.way !== WAY_BITS'(way) || seen.state !== state) begin
      fail($sformatf("%s: hit %0d way %0d state %0d, expected hit %0d way %0d state %0d", where, seen.hit, seen.way,
                     seen.state, hit, way, state));
    end
  endfunction

  // Check the victim; its way, tag and state only when one is expected
  function automatic void expect_victim(input int mark, input string where, input bit valid, input int way,
                                        input logic [TAG_WIDTH-1:0] tag, input logic [STATE_WIDTH-1:0] state);
    observation_t seen;
    if (!marked_result(mark, where, seen)) begin
      return;
    end
    if (seen.victim_valid !== valid ||
        (valid && (seen.victim_way !== WAY_BITS'(way) || seen.victim_tag !== tag || seen.victim_state !== state))) begin
      fail($sformatf("%s: victim %0d way %0d tag %h state %0d, expected victim %0d way %0d tag %h state %0d", where,
                     seen.victim_valid, seen.victim_way, seen.victim_tag, seen.victim_state, valid, way, tag, state));
    end
  endfunction

  // Check that two requests met their bank's port gap cycles apart: taken so, both at the unloaded latency
  function automatic void expect_spacing(input int first_mark, input int second_mark, input int gap,
                                         input string where);
    observation_t first;
    observation_t second;
    if (!marked_result(first_mark, where, first) || !marked_result(second_mark, where, second)) begin
      return;
    end
    if (second.accept - first.accept != gap || first.result - first.accept != u_reference.latency ||
        second.result - second.accept != u_reference.latency) begin
      fail($sformatf("%s: requests taken %0d cycles apart with latencies %0d and %0d, expected %0d apart at %0d",
                     where, second.accept - first.accept, first.result - first.accept,
                     second.result - second.accept, gap, u_reference.latency));
    end
  endfunction

  // Take the training counters as the base of the next check
  task automatic training_mark();
    bit ok;
    wait_idle(40);
    snapshot(1'b0, training_base, ok);
    if (!ok) begin
      fail("snapshot before a directed case never completed");
    end
  endtask

  // Check the decisions since the last mark, against the written outcome and against the model
  task automatic expect_training(input string where, input int up, input int down);
    longint counts [5];
    bit ok;
    wait_idle(40);
    snapshot(1'b0, counts, ok);
    if (!ok) begin
      fail($sformatf("%s: snapshot never completed", where));
      return;
    end
    $display("%s: trained up %0d, down %0d", where, counts[2] - training_base[2], counts[3] - training_base[3]);
    if (counts[2] - training_base[2] != up || counts[3] - training_base[3] != down) begin
      fail($sformatf("%s: trained up %0d and down %0d, expected up %0d and down %0d", where,
                     counts[2] - training_base[2], counts[3] - training_base[3], up, down));
    end
    if (counts[2] != u_reference.up_count || counts[3] != u_reference.down_count) begin
      fail($sformatf("%s: training counters up %0d down %0d, the model expects up %0d down %0d", where, counts[2],
                     counts[3], u_reference.up_count, u_reference.down_count));
    end
    training_base = counts;
  endtask

  // Error injection

  task automatic arm_injection(input int bank, input logic [CHECK_WIDTH-1:0] mask);
    logic [31:0] value;
    value = '0;
    value[INJECT_ARM] = 1'b1;
    value[10:8] = 3'(bank);
    value[CHECK_WIDTH-1:0] = mask;
    apb_write(REG_INJECT, value);
    u_reference.arm_injection(bank, mask);
    apb_expect(REG_INJECT, value, 32'h8000_077F, "armed injection");
    apb_expect(REG_STATUS, STATUS_INJECT_PENDING, STATUS_INJECT_PENDING, "injection pending");
    wait_cycles(24);
  endtask

  // Wait until the design reports the injection applied, and the model agrees
  task automatic expect_injected(input int bank, input string where);
    logic [31:0] value;
    int polls = 0;
    wait_idle(8);
    do begin
      apb_read(REG_INJECT, value);
      polls++;
    end while (value[INJECT_ARM] && polls < 20);
    if (value[INJECT_ARM]) begin
      fail($sformatf("%s: injection into bank %0d never applied", where, bank));
    end
    if (u_reference.inject_armed[bank]) begin
      fail($sformatf("%s: injection applied, but no request to bank %0d wrote a way", where, bank));
      u_reference.cancel_injection(bank);
    end
  endtask

  task automatic expect_still_armed(input int bank, input string where);
    logic [31:0] value;
    wait_idle(24);
    apb_read(REG_INJECT, value);
    if (!value[INJECT_ARM]) begin
      fail($sformatf("%s: injection into bank %0d applied by an access that wrote no tag or state", where, bank));
      u_reference.cancel_injection(bank);
    end
  endtask

  // TAP access

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    u_jtag.scan_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_expect_idcode(input string where);
    logic [63:0] data;
    u_jtag.scan_dr(32, 64'hFFFF_FFFF, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h, expected %h", where, data[31:0], IDCODE_VALUE));
    end else begin
      $display("%s: IDCODE %h", where, data[31:0]);
    end
  endtask

  // IDCODE through an instruction and a data scan that each pause in Pause-IR and Pause-DR
  task automatic tap_paused_idcode();
    logic [3:0] captured;
    logic [63:0] data;
    u_jtag.scan_ir(IR_IDCODE, captured, 2);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("IR captured %b through Pause-IR, expected %b", captured, IR_CAPTURE));
    end
    u_jtag.scan_dr(32, 64'hFFFF_FFFF, data, 13);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h through Pause-DR, expected %h", data[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass();
    logic [63:0] data;
    logic [63:0] pattern = 64'h0000_0000_0000_00B5;
    tap_instruction(IR_BYPASS);
    u_jtag.scan_dr(9, pattern, data);
    if (data[8:0] !== {pattern[7:0], 1'b0}) begin
      fail($sformatf("BYPASS returned %b for %b", data[8:0], pattern[7:0]));
    end
  endtask

  // Write the start bit and check that Capture-DR returned its present value
  task automatic mbist_write_start(input bit value, input bit present, input string where);
    logic [63:0] data;
    tap_instruction(IR_MBIST_CONTROL);
    u_jtag.scan_dr(1, {63'b0, value}, data);
    if (data[0] !== present) begin
      fail($sformatf("%s: MBIST_CONTROL captured start bit %b, expected %b", where, data[0], present));
    end
  endtask

  // Start MBIST and fence the model
  task automatic mbist_start(output realtime start_time);
    mbist_write_start(1'b1, 1'b0, "MBIST start");
    start_time = u_jtag.update_time;
    mbist_start_cycle = cycle;
    mbist_fence_cycle = cycle + 200;
    mbist_fence = 1'b1;
  endtask

  // Name the macros whose fail bits are set
  function automatic string failing_macros(input logic [MBIST_STATUS_BITS-2:0] fails);
    string names [BANK_MACROS] = '{"tag macro 0", "tag macro 1", "tag macro 2", "tag macro 3", "age", "history",
                                   "predictor"};
    string listed = "";
    for (int i = 0; i < MBIST_STATUS_BITS - 1; i++) begin
      if (fails[i] !== 1'b0) begin
        listed = {listed, listed == "" ? "" : ", ", $sformatf("bank %0d %s", i / BANK_MACROS, names[i % BANK_MACROS])};
      end
    end
    return listed == "" ? "every macro passes" : listed;
  endfunction

  // Poll the done bit, then read every fail bit and compare it with the expected failing macros
  task automatic mbist_wait_done(input realtime start_time, input string where, output longint cycles,
                                 input logic [MBIST_STATUS_BITS-2:0] expected = '0);
    logic [63:0] data;
    int polls = 0;
    cycles = 0;
    tap_instruction(IR_MBIST_STATUS);
    do begin
      u_jtag.scan_dr(1, '0, data);
      polls++;
    end while (!data[0] && polls < 2000);
    if (!data[0]) begin
      fail($sformatf("%s: MBIST done never seen", where));
      return;
    end
    cycles = longint'((u_jtag.capture_time - start_time) / clk_period);
    u_jtag.scan_dr(MBIST_STATUS_BITS, '0, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: MBIST done fell before the status was read", where));
    end
    if (data[MBIST_STATUS_BITS-1:1] !== expected) begin
      fail($sformatf("%s: MBIST fail bits %h, expected %h", where, data[MBIST_STATUS_BITS-1:1], expected));
    end
    $display("%s: MBIST done after %0d clk cycles, fail bits %h (%s)", where, cycles, data[MBIST_STATUS_BITS-1:1],
             failing_macros(data[MBIST_STATUS_BITS-1:1]));
  endtask

  task automatic mbist_expect_not_done(input string where);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS);
    u_jtag.scan_dr(MBIST_STATUS_BITS, '0, data);
    if (data[MBIST_STATUS_BITS-1:0] !== '0) begin
      fail($sformatf("%s: MBIST status %h, expected not done and no fail bits", where,
                     data[MBIST_STATUS_BITS-1:0]));
    end
  endtask

  // Scenario building blocks

  // Fill a set with twelve friendly lines
  task automatic fill_set(input int bank, input int set);
    for (int w = 0; w < WAYS; w++) begin
      send(bank, set, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    end
  endtask

  // Insert a line with pc into a full set. A friendly miss after it shows whether it went in averse.
  task automatic probe_prediction(input int bank, input int set, input logic [PC_WIDTH-1:0] pc, input int gap,
                                  output int probe_mark, output logic [TAG_WIDTH-1:0] probe_tag);
    probe_tag = new_tag();
    probe_mark = new_mark();
    send(bank, set, probe_tag, pc, OP_READ_SHARED, gap, probe_mark);
  endtask

  task automatic follow_probe(input int bank, input int set, input int gap, output int check_mark);
    check_mark = new_mark();
    send(bank, set, new_tag(), PC_NEUTRAL, OP_READ_SHARED, gap, check_mark);
  endtask

  // Train count signatures from 4 to 3. Each line returns after more than a window of other accesses.
  task automatic prepare_averse(input int bank, input int k_set, input int first_row,
                                input logic [PC_WIDTH-1:0] first_pc, input int count);
    logic [TAG_WIDTH-1:0] filler = TAG_SAMPLED + TAG_WIDTH'(first_row + count);
    for (int j = 0; j < count; j++) begin
      send(bank, k_set, TAG_SAMPLED + TAG_WIDTH'(first_row + j), first_pc + PC_WIDTH'(j), OP_READ_SHARED);
    end
    for (int i = 0; i < WINDOW; i++) begin
      send(bank, k_set, filler, PC_FILLER, OP_READ_SHARED);
    end
    for (int j = 0; j < count; j++) begin
      send(bank, k_set, TAG_SAMPLED + TAG_WIDTH'(first_row + j), PC_SCRATCH, OP_READ_SHARED);
    end
    wait_idle(40);
  endtask

  // Check the aging case. Twelve friendly fills and a hit on way 0 leave ways 1 to 5 as the next victims.
  task automatic check_aging(input int bank, input int set, input string where);
    logic [TAG_WIDTH-1:0] tags [WAYS+5];
    int marks [5];
    observation_t seen;
    for (int i = 0; i < WAYS + 5; i++) begin
      tags[i] = new_tag();
    end
    for (int w = 0; w < WAYS; w++) begin
      send(bank, set, tags[w], PC_NEUTRAL, OP_READ_SHARED);
    end
    send(bank, set, tags[0], PC_NEUTRAL, OP_READ_SHARED);
    for (int m = 0; m < 5; m++) begin
      marks[m] = new_mark();
      send(bank, set, tags[WAYS+m], PC_NEUTRAL, OP_READ_SHARED, 1, marks[m]);
    end
    wait_idle();
    for (int m = 0; m < 5; m++) begin
      seen = marked[marks[m]];
      if (!seen.victim_valid || seen.victim_way != WAY_BITS'(m + 1) || seen.victim_tag != tags[m+1]) begin
        fail($sformatf("%s: friendly miss %0d after the hit on way 0 evicted way %0d (valid %0d), expected way %0d",
                       where, m, seen.victim_way, seen.victim_valid, m + 1));
      end
    end
    $display("%s: victims of the friendly misses after the hit on way 0 checked", where);
  endtask

  // Random traffic on one set at a fixed spacing
  task automatic same_set_traffic(input int bank, input int set, input int gap, input int count, input bit sampled);
    logic [PC_WIDTH-1:0] pc;
    logic [TAG_WIDTH-1:0] tag;
    logic [OPCODE_WIDTH-1:0] opcode;
    for (int i = 0; i < count; i++) begin
      if (sampled) begin
        tag = TAG_SAMPLED + TAG_WIDTH'($urandom_range(5));
        pc = PC_REUSE + PC_WIDTH'($urandom_range(3));
        opcode = $urandom_range(3) == 0 ? OP_READ_UNIQUE : OP_READ_SHARED;
      end else begin
        tag = TAG_BACKGROUND + 29'h100 + TAG_WIDTH'($urandom_range(13));
        pc = $urandom_range(2) == 0 ? PC_NEUTRAL : PC_AVERSE + PC_WIDTH'($urandom_range(3));
        opcode = random_opcode();
      end
      send(bank, set, tag, pc, opcode, gap);
    end
  endtask

  // Check that a phase's takes after the first lead came exactly gap cycles apart, and give their window in ns
  task automatic check_window(input string name, input int marks [$], input int lead, input int gap,
                              output realtime start_time, output realtime end_time);
    observation_t first;
    observation_t previous;
    observation_t seen;
    longint length;
    int takes = marks.size() - lead;
    int uneven = 0;

    start_time = 0;
    end_time = 0;
    if (!marked_result(marks[lead], {name, " window, first take"}, first)) begin
      return;
    end
    previous = first;
    for (int i = lead + 1; i < marks.size(); i++) begin
      if (!marked_result(marks[i], {name, " window"}, seen)) begin
        return;
      end
      if (seen.accept - previous.accept != gap) begin
        uneven++;
        if (uneven <= 4) begin
          fail($sformatf("%s window: take %0d came %0d cycles after the one before, expected %0d", name, i,
                         seen.accept - previous.accept, gap));
        end
      end
      previous = seen;
    end

    // Compare the takes with the window's length
    length = seen.accept - first.accept;
    $display("%s window: %0d takes in %0d cycles from edge %0d to %0d, one every %0d expected", name, takes, length,
             first.accept, seen.accept, gap);
    if (length != longint'(takes - 1) * gap) begin
      fail($sformatf("%s window: %0d takes in %0d cycles, not at full rate", name, takes, length));
    end
    start_time = first.accept_time;
    end_time = seen.accept_time;
  endtask

  // Workload: full rate to distinct banks, then to bank 0 alone, with link traffic
  task automatic test_workload();
    longint base;
    longint distinct_rate = 0;
    longint same_rate = 0;
    int set;
    int mark;
    logic [TAG_WIDTH-1:0] tag;
    int phase_one = 1400;
    int phase_two = 700;
    int distinct_marks [$];
    int same_bank_marks [$];
    realtime start_time = $realtime;
    realtime distinct_start;
    realtime distinct_end;
    realtime same_bank_start;
    realtime same_bank_end;

    $display("workload: %0d lookups to distinct banks at full rate", phase_one);
    base = accepted_count;
    for (int i = 0; i < phase_one; i++) begin
      int bank = i % BANKS;
      if ((bank == 0 || bank == 4) && $urandom_range(1) == 0) begin
        set = SET_SAMPLED_0;
        tag = TAG_SAMPLED + TAG_WIDTH'($urandom_range(15));
      end else begin
        set = $urandom_range(3, 1);
        tag = TAG_BACKGROUND + TAG_WIDTH'($urandom_range(13));
      end
      mark = new_mark();
      distinct_marks.push_back(mark);
      send(bank, set, tag, PC_WORKLOAD + PC_WIDTH'($urandom_range(7)), random_opcode(), 1, mark);
    end

    // Load bank 0, whose instance the bank-level power analysis measures
    $display("workload: %0d lookups to bank 0", phase_two);
    for (int i = 0; i < phase_two; i++) begin
      if ($urandom_range(2) == 0) begin
        set = SET_SAMPLED_1;
        tag = TAG_SAMPLED + TAG_WIDTH'($urandom_range(15));
      end else begin
        set = $urandom_range(6, 4);
        tag = TAG_BACKGROUND + TAG_WIDTH'($urandom_range(13));
      end
      mark = new_mark();
      same_bank_marks.push_back(mark);
      send(0, set, tag, PC_WORKLOAD + PC_WIDTH'($urandom_range(7)), random_opcode(), 1, mark);
    end

    // Measure both rates over 1000 cycles
    wait (accepted_count >= base + 200);
    count_accepts(1000, distinct_rate);
    wait (accepted_count >= base + phase_one + 100);
    count_accepts(1000, same_rate);
    wait_idle();
    check_counts("workload");
    $display("FIGURE lookups_per_kcycle %0d", distinct_rate);
    $display("FIGURE same_bank_lookups_per_kcycle %0d", same_rate);

    // Print the lookups' window for the power analysis
    $display("FIGURE workload_start_ns %0.3f", start_time);
    $display("FIGURE workload_end_ns %0.3f", $realtime);

    // Print each phase's window at full rate, from a take to the phase's last. The same-bank window starts at
    // the third take, because the first two fill the skid buffer in consecutive cycles.
    check_window("distinct", distinct_marks, 0, 1, distinct_start, distinct_end);
    check_window("same_bank", same_bank_marks, 2, 2, same_bank_start, same_bank_end);
    $display("FIGURE distinct_start_ns %0.3f", distinct_start);
    $display("FIGURE distinct_end_ns %0.3f", distinct_end);
    $display("FIGURE same_bank_start_ns %0.3f", same_bank_start);
    $display("FIGURE same_bank_end_ns %0.3f", same_bank_end);
  endtask

  // MBIST through the TAP, started in mid-traffic
  task automatic test_mbist();
    realtime start_time;
    longint cycles;
    longint results_before;
    logic [63:0] data;

    $display("mbist: TAP identification");
    u_jtag.idle();
    tap_expect_idcode("first TAP access after trst_n");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    tap_check_bypass();
    tap_paused_idcode();

    // Update-IR without a shift loads the captured 4'b0001, which is IDCODE
    tap_instruction(IR_BYPASS);
    u_jtag.capture_update(1'b1);
    tap_expect_idcode("instruction scan without a shift");
    tap_instruction(4'b0101);
    u_jtag.scan_dr(3, 64'h5, data);
    if (data[2:0] !== 3'b010) begin
      fail($sformatf("unused instruction 0101 shifted %b, expected the bypass bit %b", data[2:0], 3'b010));
    end

    $display("mbist: start in mid-traffic");
    rsp_ready_percent = 80;
    background_on = 1'b1;
    wait_cycles(300);
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY | STATUS_MBIST_RUNNING, "before MBIST");
    mbist_start(start_time);
    wait_cycles(300);
    apb_expect(REG_STATUS, STATUS_MBIST_RUNNING, STATUS_READY | STATUS_MBIST_RUNNING, "during MBIST");
    mbist_wait_done(start_time, "mbist", cycles);
    $display("FIGURE mbist_cycles %0d", cycles);

    // Print the test's window, from the start bit to the capture of done, for the power analysis
    $display("FIGURE mbist_start_ns %0.3f", start_time);
    $display("FIGURE mbist_end_ns %0.3f", start_time + cycles * clk_period);

    $display("mbist: traffic resumes");
    results_before = result_count;
    wait_cycles(600);
    if (result_count == results_before) begin
      fail("no result after MBIST");
    end
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY | STATUS_MBIST_RUNNING, "after MBIST");
    tap_instruction(IR_MBIST_STATUS);
    u_jtag.scan_dr(MBIST_STATUS_BITS, '0, data);
    if (data[0] !== 1'b1) begin
      fail("MBIST done not held after the run");
    end

    // Update-DR without a shift writes back the captured start bit, so no test starts
    tap_instruction(IR_MBIST_CONTROL);
    u_jtag.capture_update(1'b0);
    mbist_write_start(1'b0, 1'b1, "after MBIST and a data scan without a shift");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY | STATUS_MBIST_RUNNING, "after the start bit was cleared");
    stop_background();
    check_counts("after MBIST");
  endtask

  // Fail bit of one macro of one bank, as MBIST_STATUS gives it above the done bit
  function automatic logic [MBIST_STATUS_BITS-2:0] macro_fail(input int bank, input int macro);
    return (MBIST_STATUS_BITS - 1)'(1) << (bank * BANK_MACROS + macro);
  endfunction

  // Run MBIST through the TAP with one planted fault, expect exactly its macro to fail, then remove the fault
  task automatic mbist_with_fault(input string where, input int found, input int bank, input int macro);
    realtime start_time;
    longint cycles;
    if (found != 1) begin
      fail($sformatf("%s: the fault matched %0d macro models, expected one", where, found));
    end
    mbist_write_start(1'b0, mbist_started, {where, ": clear the start bit"});
    mbist_start(start_time);
    mbist_started = 1'b1;
    mbist_wait_done(start_time, where, cycles, macro_fail(bank, macro));
    macro_fault::remove();
  endtask

  // MBIST through the TAP with a stuck-at, a coupling and a predictor fault, one at a time
  task automatic test_mbist_faults();
    int found;
    u_jtag.idle();

    $display("mbist_faults: bit 77 of row 90 stuck at 1 in tag macro 1 of bank 5");
    found = macro_fault::plant_stuck(5, 1, 90, 77, 1'b1);
    mbist_with_fault("stuck-at in bank 5 tag macro 1", found, 5, 1);

    // Pick the aggressor bit where the checkerboard holds 0, so that only the inverted March writes raise it
    $display("mbist_faults: a rise of bit 13 of row 197 forces bit 40 of row 49 to 0 in the history macro of bank 2");
    found = macro_fault::plant_coupling(2, 5, 197, 13, 1'b1, 49, 40, 1'b0);
    mbist_with_fault("coupling in bank 2 history macro", found, 2, 5);

    $display("mbist_faults: bit 63 of row 127 stuck at 0 in the predictor of bank 7");
    found = macro_fault::plant_stuck(7, 6, 127, 63, 1'b0);
    mbist_with_fault("stuck-at in bank 7 predictor", found, 7, 6);

    $display("mbist_faults: traffic resumes");
    send(3, SET_PROBE, new_tag(), PC_NEUTRAL, OP_PROBE);
    wait_idle();
    check_counts("after MBIST with faults");
  endtask

  // Append a step of a line-protocol case
  function automatic void add_step(input logic [OPCODE_WIDTH-1:0] opcode, input bit hit,
                                   input logic [STATE_WIDTH-1:0] state, input bit victim_valid = 1'b0,
                                   input logic [STATE_WIDTH-1:0] victim_state = STATE_I);
    step_t step;
    step.opcode = opcode;
    step.hit = hit;
    step.state = state;
    step.victim_valid = victim_valid;
    step.victim_state = victim_state;
    steps.push_back(step);
  endfunction

  // Run the steps on a new line of an unused set, gap cycles apart. Every result names way 0, the lowest invalid way.
  task automatic run_steps(input int bank, input int set, input int gap, input string name);
    logic [TAG_WIDTH-1:0] line;
    int marks [$];
    string where;

    line = new_tag();
    foreach (steps[i]) begin
      marks.push_back(new_mark());
      send(bank, set, line, PC_PROTOCOL, steps[i].opcode, i == 0 ? 8 : gap, marks[i]);
    end
    wait_idle(4);

    foreach (steps[i]) begin
      where = $sformatf("%s, step %0d at gap %0d", name, i + 1, gap);
      expect_line(marks[i], where, steps[i].hit, 0, steps[i].state);
      expect_victim(marks[i], where, steps[i].victim_valid, 0, line, steps[i].victim_state);
      if (i > 0) begin
        expect_spacing(marks[i-1], marks[i], gap, where);
      end
    end
    steps.delete();
  endtask

  // Counterexamples of the line protocol model, spaced out and then 2 cycles apart, each ending with a PROBE
  task automatic test_line_protocol();
    int gaps [2] = '{8, 2};
    int set;

    foreach (gaps[g]) begin
      set = 50 + 5 * g;
      $display("hazard: READ_UNIQUE, READ_SHARED, FLUSH %0d cycles apart, the shared read makes E O",
               gaps[g]);
      add_step(OP_READ_UNIQUE, 1'b0, STATE_I);
      add_step(OP_READ_SHARED, 1'b1, STATE_E);
      add_step(OP_FLUSH, 1'b1, STATE_O, 1'b1, STATE_O);
      add_step(OP_PROBE, 1'b0, STATE_I);
      run_steps(1, set, gaps[g], "shared read of an exclusive line");

      $display("hazard: READ_UNIQUE, FLUSH, WRITE_BACK, READ_SHARED %0d cycles apart, the write-back allocates nothing",
               gaps[g]);
      add_step(OP_READ_UNIQUE, 1'b0, STATE_I);
      add_step(OP_FLUSH, 1'b1, STATE_E, 1'b1, STATE_E);
      add_step(OP_WRITE_BACK, 1'b0, STATE_I);
      add_step(OP_READ_SHARED, 1'b0, STATE_I);
      add_step(OP_PROBE, 1'b1, STATE_S);
      run_steps(1, set + 1, gaps[g], "write-back after a flush");

      $display("hazard: READ_UNIQUE, FLUSH, READ_SHARED, WRITE_BACK %0d cycles apart, the write-back hits S",
               gaps[g]);
      add_step(OP_READ_UNIQUE, 1'b0, STATE_I);
      add_step(OP_FLUSH, 1'b1, STATE_E, 1'b1, STATE_E);
      add_step(OP_READ_SHARED, 1'b0, STATE_I);
      add_step(OP_WRITE_BACK, 1'b1, STATE_S);
      add_step(OP_PROBE, 1'b1, STATE_M);
      run_steps(1, set + 2, gaps[g], "write-back of a shared line");

      $display("hazard: READ_UNIQUE, READ_SHARED, WRITE_BACK %0d cycles apart, the write-back hits O", gaps[g]);
      add_step(OP_READ_UNIQUE, 1'b0, STATE_I);
      add_step(OP_READ_SHARED, 1'b1, STATE_E);
      add_step(OP_WRITE_BACK, 1'b1, STATE_O);
      add_step(OP_PROBE, 1'b1, STATE_M);
      run_steps(1, set + 3, gaps[g], "write-back of an owned line");

      $display("hazard: READ_UNIQUE, FLUSH, EVICT_CLEAN %0d cycles apart, the clean eviction misses", gaps[g]);
      add_step(OP_READ_UNIQUE, 1'b0, STATE_I);
      add_step(OP_FLUSH, 1'b1, STATE_E, 1'b1, STATE_E);
      add_step(OP_EVICT_CLEAN, 1'b0, STATE_I);
      add_step(OP_PROBE, 1'b0, STATE_I);
      run_steps(1, set + 4, gaps[g], "clean eviction after a flush");
    end
  endtask

  // Traces of the bank pipeline model at the bank port, each in a sampled set that no earlier request touched
  task automatic test_pipeline_traces();
    logic [TAG_WIDTH-1:0] line_x = TAG_SAMPLED + 29'd1;
    logic [TAG_WIDTH-1:0] line_y = TAG_SAMPLED + 29'd2;
    logic [TAG_WIDTH-1:0] crowd [WAYS-1];
    logic [PC_WIDTH-1:0] pc;
    int marks [6];
    int gaps [2] = '{2, 3};
    string where;

    // Give the lines of trace 3 stored hashes of their own, so that a lookup in another row finds no entry
    logic [TAG_WIDTH-1:0] hashed_x = TAG_SAMPLED + 29'h101;
    logic [TAG_WIDTH-1:0] hashed_z [2] = '{TAG_SAMPLED + 29'h203, TAG_SAMPLED + 29'h284};

    for (int i = 0; i < WAYS - 1; i++) begin
      crowd[i] = TAG_SAMPLED + TAG_WIDTH'(11 + i);
    end
    for (int i = 0; i < 6; i++) begin
      marks[i] = new_mark();
    end
    training_mark();

    $display("hazard: trace 1, READ_SHARED X at 0 and at 2, the second hits");
    send(0, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 8, marks[0]);
    send(0, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 2, marks[1]);
    wait_idle(4);
    expect_spacing(marks[0], marks[1], 2, "trace 1");
    expect_line(marks[0], "trace 1, first X", 1'b0, 0, STATE_I);
    expect_line(marks[1], "trace 1, second X", 1'b1, 0, STATE_S);
    expect_training("trace 1, reuse at distance 1", 1, 0);

    foreach (gaps[g]) begin
      $display("hazard: trace 2, READ_SHARED X at 0 and Y at %0d in one set, Y takes a free way", gaps[g]);
      where = $sformatf("trace 2 at gap %0d", gaps[g]);
      for (int i = 0; i < 4; i++) begin
        marks[i] = new_mark();
      end
      send(g, g == 0 ? SET_SAMPLED_1 : SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 8, marks[0]);
      send(g, g == 0 ? SET_SAMPLED_1 : SET_SAMPLED_0, line_y, new_trace_pc(), OP_READ_SHARED, gaps[g], marks[1]);
      send(g, g == 0 ? SET_SAMPLED_1 : SET_SAMPLED_0, line_x, PC_PROTOCOL, OP_PROBE, 8, marks[2]);
      send(g, g == 0 ? SET_SAMPLED_1 : SET_SAMPLED_0, line_y, PC_PROTOCOL, OP_PROBE, 2, marks[3]);
      wait_idle(4);
      expect_spacing(marks[0], marks[1], gaps[g], where);
      expect_line(marks[0], {where, ", X"}, 1'b0, 0, STATE_I);
      expect_victim(marks[0], {where, ", X"}, 1'b0, 0, '0, STATE_I);
      expect_line(marks[1], {where, ", Y"}, 1'b0, 1, STATE_I);
      expect_victim(marks[1], {where, ", Y"}, 1'b0, 0, '0, STATE_I);
      expect_line(marks[2], {where, ", X kept"}, 1'b1, 0, STATE_S);
      expect_line(marks[3], {where, ", Y kept"}, 1'b1, 1, STATE_S);
      expect_training(where, 0, 0);
    end

    // Access Y and two other lines first. A row shared by the set would have lost Y's entry by the time Y returns.
    $display("hazard: trace 3, READ_SHARED X at 0 and Y at 2 in two history rows of one sampled set, twice");
    for (int i = 0; i < 4; i++) begin
      marks[i] = new_mark();
    end
    send(1, SET_SAMPLED_1, line_y, new_trace_pc(), OP_READ_SHARED, 8);
    send(1, SET_SAMPLED_1, hashed_z[0], new_trace_pc(), OP_READ_SHARED);
    send(1, SET_SAMPLED_1, hashed_z[1], new_trace_pc(), OP_READ_SHARED);
    send(1, SET_SAMPLED_1, hashed_x, new_trace_pc(), OP_READ_SHARED, 8, marks[0]);
    send(1, SET_SAMPLED_1, line_y, new_trace_pc(), OP_READ_SHARED, 2, marks[1]);
    wait_idle(4);
    expect_spacing(marks[0], marks[1], 2, "trace 3, first pair");
    expect_line(marks[0], "trace 3, X", 1'b0, 3, STATE_I);
    expect_line(marks[1], "trace 3, Y", 1'b1, 0, STATE_S);
    expect_training("trace 3, Y reused in its own row", 1, 0);
    send(1, SET_SAMPLED_1, hashed_x, new_trace_pc(), OP_READ_SHARED, 8, marks[2]);
    send(1, SET_SAMPLED_1, line_y, new_trace_pc(), OP_READ_SHARED, 2, marks[3]);
    wait_idle(4);
    expect_spacing(marks[2], marks[3], 2, "trace 3, second pair");
    expect_line(marks[2], "trace 3, X again", 1'b1, 3, STATE_S);
    expect_line(marks[3], "trace 3, Y again", 1'b1, 0, STATE_S);
    expect_training("trace 3, both reused in their own rows", 2, 0);

    $display("hazard: trace 4, READ_SHARED X at 0 and 2 after an earlier access of X");
    pc = new_trace_pc();
    for (int i = 0; i < WAYS - 1; i++) begin
      send(6, SET_SAMPLED_0, crowd[i], pc, OP_READ_SHARED);
    end
    send(6, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 8);
    expect_training("trace 4, first accesses", 0, 0);
    marks[0] = new_mark();
    marks[1] = new_mark();
    send(6, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 8, marks[0]);
    send(6, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 2, marks[1]);
    wait_idle(4);
    expect_spacing(marks[0], marks[1], 2, "trace 4");
    expect_line(marks[0], "trace 4, X at 0", 1'b1, WAYS - 1, STATE_S);
    expect_line(marks[1], "trace 4, X at 2", 1'b1, WAYS - 1, STATE_S);
    expect_training("trace 4, two reuses at distance 1", 2, 0);

    // Reuse eleven lines whose ranges all hold the first access of X. The last one finds that position full
    // only if the reuse at 2 took its range from the stale stamp.
    pc = new_trace_pc();
    for (int i = 0; i < WAYS - 1; i++) begin
      send(6, SET_SAMPLED_0, crowd[i], pc, OP_READ_SHARED);
    end
    expect_training("trace 4, eleven reuses over the first range", WAYS - 1, 0);

    $display("hazard: trace 5, occupancy at 11 then two reuses 2 cycles apart over it");
    send(7, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 8);
    send(7, SET_SAMPLED_0, line_y, new_trace_pc(), OP_READ_SHARED);
    pc = new_trace_pc();
    for (int i = 0; i < WAYS - 1; i++) begin
      send(7, SET_SAMPLED_0, crowd[i], pc, OP_READ_SHARED);
    end
    pc = new_trace_pc();
    for (int i = 0; i < WAYS - 1; i++) begin
      send(7, SET_SAMPLED_0, crowd[i], pc, OP_READ_SHARED);
    end
    expect_training("trace 5, eleven reuses over one position", WAYS - 1, 0);
    marks[0] = new_mark();
    marks[1] = new_mark();
    send(7, SET_SAMPLED_0, line_x, new_trace_pc(), OP_READ_SHARED, 8, marks[0]);
    send(7, SET_SAMPLED_0, line_y, new_trace_pc(), OP_READ_SHARED, 2, marks[1]);
    wait_idle(4);
    expect_spacing(marks[0], marks[1], 2, "trace 5");
    expect_training("trace 5, OPT hit that fills the position, then an OPT miss", 1, 1);
  endtask

  // Same-set hazards, aging and two misses to one set
  task automatic test_hazard();
    int marks [6];
    logic [TAG_WIDTH-1:0] tags [6];
    logic [TAG_WIDTH-1:0] pair_a;
    logic [TAG_WIDTH-1:0] pair_b;
    observation_t seen;

    $display("hazard: first insertions after reset and the aging case");
    check_aging(6, 30, "aging");

    $display("hazard: opcode-table cases of the line protocol model");
    test_line_protocol();
    $display("hazard: traces of the bank pipeline model");
    test_pipeline_traces();

    $display("hazard: training four signatures averse");
    prepare_averse(3, SET_SAMPLED_0, 0, PC_AVERSE, 4);

    for (int gap = 2; gap <= 5; gap++) begin
      $display("hazard: one set every %0d cycles", gap);
      same_set_traffic(2, 10 + gap, gap, 40, 1'b0);
      wait_idle();
    end

    $display("hazard: two sets of one bank alternating every 2 cycles");
    for (int i = 0; i < 40; i++) begin
      same_set_traffic(2, 16 + i % 2, 2, 1, 1'b0);
    end
    wait_idle();

    $display("hazard: one line and another of its set 3 cycles apart");
    pair_a = new_tag();
    pair_b = new_tag();
    send(2, 18, pair_a, PC_NEUTRAL, OP_READ_SHARED, 3);
    send(2, 18, pair_b, PC_NEUTRAL, OP_READ_SHARED, 3);
    send(2, 18, pair_a, PC_NEUTRAL, OP_READ_UNIQUE, 3);
    send(2, 18, pair_b, PC_NEUTRAL, OP_WRITE_BACK, 3);
    send(2, 18, pair_a, PC_NEUTRAL, OP_FLUSH, 3);
    send(2, 18, pair_b, PC_NEUTRAL, OP_READ_SHARED, 3);
    send(2, 18, pair_a, PC_NEUTRAL, OP_READ_SHARED, 3);
    send(2, 18, pair_a, PC_NEUTRAL, OP_READ_UNIQUE, 2);
    send(2, 18, pair_b, PC_NEUTRAL, OP_EVICT_CLEAN, 2);
    send(2, 18, pair_a, PC_NEUTRAL, OP_PROBE, 2);
    wait_idle();

    $display("hazard: one sampled set every 2 and every 3 cycles");
    same_set_traffic(5, SET_SAMPLED_0, 2, 40, 1'b1);
    same_set_traffic(5, SET_SAMPLED_0, 3, 30, 1'b1);
    wait_idle();

    $display("hazard: two misses to one full set 2 cycles apart");
    fill_set(4, 25);
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      tags[i] = new_tag();
      marks[i] = new_mark();
    end
    send(4, 25, tags[0], PC_AVERSE, OP_READ_SHARED, 4, marks[0]);
    send(4, 25, tags[1], PC_NEUTRAL, OP_READ_UNIQUE, 2, marks[1]);
    send(4, 25, tags[2], PC_NEUTRAL, OP_READ_SHARED, 6, marks[2]);
    send(4, 25, tags[3], PC_NEUTRAL, OP_READ_UNIQUE, 2, marks[3]);
    send(4, 25, tags[4], PC_AVERSE + 1, OP_READ_SHARED, 6, marks[4]);
    send(4, 25, tags[5], PC_AVERSE + 2, OP_READ_SHARED, 2, marks[5]);
    wait_idle();
    seen = marked[marks[1]];
    if (!seen.victim_valid || seen.victim_tag != tags[0]) begin
      fail($sformatf("friendly miss 2 cycles after an averse miss evicted tag %h, expected the averse line %h",
                     seen.victim_tag, tags[0]));
    end
    seen = marked[marks[3]];
    if (seen.victim_valid && seen.victim_tag == tags[2]) begin
      fail("friendly miss 2 cycles after a friendly miss evicted the line just inserted");
    end
    seen = marked[marks[5]];
    if (!seen.victim_valid || seen.victim_tag != tags[4]) begin
      fail($sformatf("averse miss 2 cycles after an averse miss evicted tag %h, expected the first averse line %h",
                     seen.victim_tag, tags[4]));
    end

    $display("hazard: same-set traffic under rsp_ready backpressure");
    rsp_ready_percent = 50;
    for (int i = 0; i < 60; i++) begin
      same_set_traffic(i % 2 == 0 ? 2 : 7, 19, 1 + i % 3, 1, 1'b0);
    end
    wait_idle();
    rsp_ready_percent = 100;
    check_counts("hazard");
  endtask

  // Sampler decisions, the long loop, training latency and queue overflow
  task automatic test_sampler();
    int probe_mark;
    int check_mark;
    logic [TAG_WIDTH-1:0] probe_tag;

    $display("sampler: 14 interleaved lines of one sampled set, one access every 2 cycles");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 14; i++) begin
        send(1, SET_SAMPLED_0, TAG_SAMPLED + TAG_WIDTH'(i), PC_INTERLEAVE + PC_WIDTH'(i),
             round % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, 2);
      end
    end
    check_counts("interleaved lines");

    $display("sampler: predictions of the trained signatures");
    fill_set(7, SET_PROBE);
    for (int i = 0; i < 14; i++) begin
      probe_prediction(7, SET_PROBE, PC_INTERLEAVE + PC_WIDTH'(i), 1, probe_mark, probe_tag);
      follow_probe(7, SET_PROBE, 1, check_mark);
    end
    wait_idle();

    $display("sampler: reuse 2 cycles apart and two history rows in turn");
    for (int i = 0; i < 30; i++) begin
      int line = (i / 3) % 4;
      send(1, SET_SAMPLED_1, TAG_SAMPLED + TAG_WIDTH'(line), PC_REUSE + PC_WIDTH'(i % 5), OP_READ_SHARED, 2);
    end
    for (int i = 0; i < 20; i++) begin
      send(1, SET_SAMPLED_1, TAG_SAMPLED + TAG_WIDTH'(10 + i % 2), PC_REUSE + PC_WIDTH'(5 + i % 2),
           OP_READ_UNIQUE, 2);
    end
    for (int i = 0; i < 24; i++) begin
      send(2, SET_SAMPLED_0, TAG_SAMPLED + TAG_WIDTH'(i % 6), PC_REUSE + PC_WIDTH'(8 + i % 3), OP_READ_SHARED, 3);
    end
    check_counts("reuse");

    test_loop();
    test_training_latency();

    $display("sampler: training decisions of four banks every cycle");
    for (int b = 4; b < 8; b++) begin
      u_reference.mark_unknown(PC_DROP + PC_WIDTH'(b));
    end
    for (int i = 0; i < 40; i++) begin
      for (int b = 4; b < 8; b++) begin
        send(b, SET_SAMPLED_1, TAG_SAMPLED + TAG_WIDTH'(20 + i % 2), PC_DROP + PC_WIDTH'(b), OP_READ_SHARED);
      end
    end
    check_counts("queue overflow", 1'b1);
  endtask

  // Loop over 197 lines of one sampled set: every reuse is beyond the window and trains down
  task automatic test_loop();
    int rows = u_reference.rows_per_set();
    int bits = u_reference.row_bits();
    int pair_rows = rows / 2 > 32 ? 32 : rows / 2;
    int crowded_rows = rows - pair_rows;
    int crowded = 197 - 2 * pair_rows;
    logic [TAG_WIDTH-1:0] lines [$];
    logic [PC_WIDTH-1:0] pcs [$];
    longint counts [5];
    longint base_up;
    longint base_down;
    int probe_marks [BANKS];
    int check_marks [BANKS];
    logic [TAG_WIDTH-1:0] probe_tags [BANKS];
    observation_t seen;
    bit ok;

    $display("sampler: loop over 197 lines of one sampled set, twice");
    for (int r = 0; r < pair_rows; r++) begin
      for (int g = 0; g < 2; g++) begin
        lines.push_back(TAG_SAMPLED | TAG_WIDTH'(r) | TAG_WIDTH'((g << bits) | (g << (2 * bits))));
        pcs.push_back(PC_LOOP);
      end
    end
    // Give each crowded line its own signature. Its decisions depend on the row hash, and no lookup reads it later.
    for (int i = 0; i < crowded; i++) begin
      int group = i / crowded_rows;
      lines.push_back(TAG_SAMPLED | TAG_WIDTH'(pair_rows + i % crowded_rows) |
                      TAG_WIDTH'((group << bits) | (group << (2 * bits))));
      pcs.push_back(PC_LOOP_CROWDED + PC_WIDTH'(i));
    end
    wait_idle(40);
    snapshot(1'b0, counts, ok);
    if (!ok) begin
      fail("snapshot before the loop never completed");
    end
    base_up = counts[2];
    base_down = counts[3];
    // Look up with an untrained signature in the second pass, which trains those of the first
    foreach (lines[i]) begin
      send(3, SET_SAMPLED_1, lines[i], pcs[i], OP_READ_SHARED);
    end
    foreach (lines[i]) begin
      send(3, SET_SAMPLED_1, lines[i], PC_SCRATCH, OP_READ_SHARED);
    end
    wait_idle(40);
    snapshot(1'b0, counts, ok);
    if (!ok) begin
      fail("snapshot after the loop never completed");
    end
    for (int i = 0; i < crowded; i++) begin
      u_reference.mark_unknown(PC_LOOP_CROWDED + i);
    end
    $display("loop: %0d lines in %0d shared rows and %0d crowded ones; trained up %0d, down %0d", lines.size(),
             pair_rows, crowded_rows, counts[2] - base_up, counts[3] - base_down);
    if (counts[2] != base_up) begin
      fail($sformatf("loop over 197 lines trained up %0d times; every reuse is beyond the window",
                     counts[2] - base_up));
    end
    if (counts[3] - base_down < 2 * pair_rows || counts[3] - base_down > 2 * pair_rows + crowded) begin
      fail($sformatf("loop over 197 lines trained down %0d times, expected %0d to %0d", counts[3] - base_down,
                     2 * pair_rows, 2 * pair_rows + crowded));
    end
    u_reference.down_count = counts[3];

    // Check that every copy predicts the loop averse
    for (int b = 0; b < BANKS; b++) begin
      fill_set(b, SET_PROBE + 1);
    end
    for (int b = 0; b < BANKS; b++) begin
      probe_prediction(b, SET_PROBE + 1, PC_LOOP, 1, probe_marks[b], probe_tags[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      follow_probe(b, SET_PROBE + 1, 1, check_marks[b]);
    end
    wait_idle();
    for (int b = 0; b < BANKS; b++) begin
      seen = marked[check_marks[b]];
      if (!seen.victim_valid || seen.victim_tag != probe_tags[b]) begin
        fail($sformatf("bank %0d inserted the loop's signature friendly after the loop trained it down", b));
      end
    end
  endtask

  // Decision to copy: one lookup per bank at a spread of distances after each decision
  task automatic test_training_latency();
    localparam int DECISIONS = 16;
    localparam int FIRST_OFFSET = 5;
    int decision_marks [DECISIONS];
    int probe_marks [DECISIONS][BANKS];
    int check_marks [DECISIONS][BANKS];
    logic [TAG_WIDTH-1:0] probe_tags [DECISIONS][BANKS];
    int offsets [BANKS];
    int first_new [BANKS];
    int last_old [BANKS];
    int previous;
    int worst = 0;
    observation_t decision;
    observation_t probe;
    observation_t check;

    $display("sampler: training latency, %0d decisions seen from every bank", DECISIONS);
    for (int j = 0; j < DECISIONS; j++) begin
      send(4, SET_SAMPLED_0, TAG_SAMPLED + TAG_WIDTH'(j), PC_LATENCY + PC_WIDTH'(j), OP_READ_SHARED);
    end
    for (int i = 0; i < WINDOW; i++) begin
      send(4, SET_SAMPLED_0, TAG_SAMPLED + TAG_WIDTH'(DECISIONS), PC_FILLER, OP_READ_SHARED);
    end
    for (int b = 0; b < BANKS; b++) begin
      fill_set(b, SET_LATENCY_PROBE);
    end
    wait_idle(40);

    // Probe each decision from every bank. Bank b looks decision j up FIRST_OFFSET + (b + j) mod 16 cycles later.
    for (int j = 0; j < DECISIONS; j++) begin
      decision_marks[j] = new_mark();
      send(4, SET_SAMPLED_0, TAG_SAMPLED + TAG_WIDTH'(j), PC_SCRATCH, OP_READ_SHARED, 40, decision_marks[j]);
      for (int b = 0; b < BANKS; b++) begin
        offsets[b] = FIRST_OFFSET + (b + j) % DECISIONS;
      end
      previous = 0;
      for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + DECISIONS; offset++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (offsets[b] == offset) begin
            probe_prediction(b, SET_LATENCY_PROBE, PC_LATENCY + PC_WIDTH'(j), offset - previous, probe_marks[j][b],
                             probe_tags[j][b]);
            previous = offset;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        follow_probe(b, SET_LATENCY_PROBE, 1, check_marks[j][b]);
      end
    end
    wait_idle();

    // Find the first distance with the new value
    for (int b = 0; b < BANKS; b++) begin
      first_new[b] = 1000;
      last_old[b] = -1;
      for (int j = 0; j < DECISIONS; j++) begin
        longint distance;
        decision = marked[decision_marks[j]];
        probe = marked[probe_marks[j][b]];
        check = marked[check_marks[j][b]];
        distance = probe.accept - decision.accept;
        if (decision.result - decision.accept != u_reference.latency ||
            probe.result - probe.accept != u_reference.latency) begin
          continue;
        end
        if (check.victim_valid && check.victim_tag == probe_tags[j][b]) begin
          if (distance < first_new[b]) begin
            first_new[b] = int'(distance);
          end
        end else if (distance > last_old[b]) begin
          last_old[b] = int'(distance);
        end
      end
      if (first_new[b] == 1000) begin
        fail($sformatf("bank %0d never saw a training update within %0d cycles", b, FIRST_OFFSET + DECISIONS));
      end else begin
        $display("training latency: bank %0d reads the old counter up to %0d cycles after the decision's request, the new one from %0d",
                 b, last_old[b], first_new[b]);
        if (last_old[b] > first_new[b]) begin
          $display("note: bank %0d saw the old value after the new one, inside the free window", b);
        end
        if (first_new[b] - BANK_LATENCY + 1 > worst) begin
          worst = first_new[b] - BANK_LATENCY + 1;
        end
      end
    end
    if (worst > 8) begin
      fail($sformatf("training update reached the last copy %0d cycles after the decision, more than 8", worst));
    end
    $display("FIGURE training_latency_cycles %0d", worst);
  endtask

  // Error injection in hit, miss and bystander ways, and the counters
  task automatic test_errors();
    logic [TAG_WIDTH-1:0] line [8];
    logic [TAG_WIDTH-1:0] single_lines [BANKS];
    logic [TAG_WIDTH-1:0] double_lines [BANKS];
    logic [TAG_WIDTH-1:0] full_tags [WAYS];
    longint counts [5];
    longint initial_counts [5];
    longint previous [5];
    longint cleared_counts [5];
    bit ok;
    bit burst_done;

    $display("errors: injection armed during the clear sweep");
    expect_still_armed(1, "armed during the sweep");
    line[0] = new_tag();
    send(1, 5, line[0], PC_NEUTRAL, OP_READ_SHARED);
    expect_injected(1, "first allocation after reset");
    send(1, 5, line[0], PC_NEUTRAL, OP_PROBE);
    send(1, 5, line[0], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: accesses that write no tag or state leave the injection armed");
    arm_injection(1, 7'h02);
    send(1, 5, line[0], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 5, line[0], PC_NEUTRAL, OP_EVICT_CLEAN);
    send(1, 5, new_tag(), PC_NEUTRAL, OP_PROBE);
    send(1, 5, new_tag(), PC_NEUTRAL, OP_FLUSH);
    send(1, 5, new_tag(), PC_NEUTRAL, OP_WRITE_BACK);
    expect_still_armed(1, "no-write accesses");

    $display("errors: a second arm while armed is ignored");
    apb_write(REG_INJECT, 32'h8000_0203);
    apb_expect(REG_INJECT, 32'h8000_0102, 32'h8000_077F, "arm while armed");
    wait_cycles(24);
    send(2, 5, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    send(1, 5, line[0], PC_NEUTRAL, OP_READ_UNIQUE);
    expect_injected(1, "state change S to E");
    send(1, 5, line[0], PC_NEUTRAL, OP_PROBE);
    send(1, 5, line[0], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: double-bit error in the hit way");
    line[1] = new_tag();
    line[2] = new_tag();
    line[3] = new_tag();
    send(1, 6, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 6, line[2], PC_NEUTRAL, OP_READ_SHARED);
    wait_idle();
    arm_injection(1, 7'h05);
    send(1, 6, line[1], PC_NEUTRAL, OP_READ_UNIQUE);
    expect_injected(1, "double in the hit way");
    send(1, 6, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 6, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 6, line[3], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 6, line[2], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: single-bit error in the hit way");
    line[1] = new_tag();
    line[2] = new_tag();
    send(1, 7, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 7, line[2], PC_NEUTRAL, OP_READ_SHARED);
    wait_idle();
    arm_injection(1, 7'h10);
    send(1, 7, line[2], PC_NEUTRAL, OP_WRITE_BACK);
    expect_injected(1, "single in the hit way");
    send(1, 7, line[2], PC_NEUTRAL, OP_PROBE);
    send(1, 7, line[2], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: single-bit error in a bystander way");
    line[1] = new_tag();
    line[2] = new_tag();
    line[3] = new_tag();
    send(1, 8, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 8, line[2], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 8, line[3], PC_NEUTRAL, OP_READ_SHARED);
    wait_idle();
    arm_injection(1, 7'h02);
    send(1, 8, line[3], PC_NEUTRAL, OP_READ_UNIQUE);
    expect_injected(1, "single in a bystander");
    send(1, 8, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 8, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 8, line[3], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: double-bit error in a flushed bystander way, then a miss");
    line[1] = new_tag();
    line[2] = new_tag();
    line[3] = new_tag();
    send(1, 9, line[1], PC_NEUTRAL, OP_READ_SHARED);
    send(1, 9, line[2], PC_NEUTRAL, OP_READ_UNIQUE);
    send(1, 9, line[3], PC_NEUTRAL, OP_READ_SHARED);
    wait_idle();
    arm_injection(1, 7'h30);
    send(1, 9, line[2], PC_NEUTRAL, OP_FLUSH);
    expect_injected(1, "double in a flushed way");
    send(1, 9, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    send(1, 9, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    send(1, 9, line[1], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: double-bit error in the way a miss would take in a full set");
    for (int w = 0; w < WAYS; w++) begin
      full_tags[w] = new_tag();
      send(3, 11, full_tags[w], PC_NEUTRAL, OP_READ_SHARED);
    end
    wait_idle();
    arm_injection(3, 7'h41);
    send(3, 11, full_tags[0], PC_NEUTRAL, OP_FLUSH);
    expect_injected(3, "double in a flushed way of a full set");
    send(3, 11, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    send(3, 11, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    send(3, 11, full_tags[1], PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("errors: single-bit error found by a miss");
    line[1] = new_tag();
    arm_injection(3, 7'h08);
    send(3, 12, line[1], PC_NEUTRAL, OP_READ_UNIQUE);
    expect_injected(3, "single in an allocated way");
    send(3, 12, new_tag(), PC_NEUTRAL, OP_READ_SHARED);
    send(3, 12, line[1], PC_NEUTRAL, OP_PROBE);
    wait_idle();
    check_counts("injection cases");

    $display("errors: one line with a single-bit and one with a double-bit error in every bank");
    for (int b = 0; b < BANKS; b++) begin
      single_lines[b] = new_tag();
      arm_injection(b, 7'h01 << (b % CHECK_WIDTH));
      send(b, 44, single_lines[b], PC_NEUTRAL, OP_READ_SHARED);
      expect_injected(b, "burst set-up");
      double_lines[b] = new_tag();
      arm_injection(b, 7'h03 << (b % (CHECK_WIDTH - 1)));
      send(b, 45, double_lines[b], PC_NEUTRAL, OP_READ_UNIQUE);
      expect_injected(b, "burst set-up");
    end
    wait_idle(40);
    snapshot(1'b0, initial_counts, ok);

    $display("errors: a burst of 16 error results while the counters are read");
    burst_done = 1'b0;
    previous = initial_counts;
    fork
      begin
        wait_cycles(30);
        for (int b = 0; b < BANKS; b++) begin
          send(b, 44, single_lines[b], PC_NEUTRAL, OP_PROBE);
          send(b ^ 4, 45, double_lines[b ^ 4], PC_NEUTRAL, OP_PROBE);
        end
        wait_idle(40);
        burst_done = 1'b1;
      end
      begin
        while (!burst_done) begin
          snapshot(1'b0, counts, ok);
          for (int i = 0; i < 2; i++) begin
            if (counts[i] < previous[i] || counts[i] > initial_counts[i] + BANKS) begin
              fail($sformatf("counter %0d read %0d during the burst, outside %0d to %0d", i, counts[i], previous[i],
                             initial_counts[i] + BANKS));
            end
          end
          previous = counts;
        end
      end
    join
    check_counts("error burst");

    $display("errors: CLEAR without SNAPSHOT changes nothing");
    apb_write(REG_CONTROL, CONTROL_CLEAR);
    check_counts("after CLEAR alone");

    $display("errors: snapshot with clear");
    snapshot(1'b1, cleared_counts, ok);
    if (!ok || cleared_counts[0] != u_reference.corrected_count || cleared_counts[1] != u_reference.uncorrectable_count) begin
      fail($sformatf("snapshot with CLEAR read %0d corrected and %0d uncorrectable, expected %0d and %0d",
                     cleared_counts[0], cleared_counts[1], u_reference.corrected_count,
                     u_reference.uncorrectable_count));
    end
    u_reference.reset_counts();
    check_counts("after clear");
  endtask

  // Check req_ready in a cycle of the shortest main reset, at the sample point
  function automatic void expect_not_ready(input longint reset_cycle, input string where);
    if (req_ready !== 1'b0) begin
      fail($sformatf("shortest main reset: req_ready %b in cycle c+%0d, %s", req_ready, cycle - reset_cycle, where));
    end
  endfunction

  // Hold rst_n low for exactly 2 cycles on an idle slice, from cycle c, and offer a read from cycle c+1 on. The
  // read must wait for the clear sweep, and then get its result.
  task automatic reset_shortest();
    int mark = new_mark();
    int probe_mark = new_mark();
    logic [TAG_WIDTH-1:0] tag = new_tag();
    longint reset_cycle;
    int waited = 0;

    // Check req_ready high in cycle c-1
    wait_idle();
    @(posedge clk);
    #(DRIVE_DELAY + SAMPLE_DELAY);
    if (req_ready !== 1'b1) begin
      fail("shortest main reset: req_ready low on the idle slice before the reset");
    end

    // Assert rst_n in cycle c, offer the read from cycle c+1 and release rst_n in cycle c+2
    drive_main_reset(1'b0);
    reset_cycle = cycle;
    #(DRIVE_DELAY);
    send(2, 5, tag, PC_NEUTRAL, OP_READ_SHARED, 1, mark);
    #(SAMPLE_DELAY - DRIVE_DELAY / 2);
    expect_not_ready(reset_cycle, "in which rst_n falls");
    @(posedge clk);
    #(DRIVE_DELAY + SAMPLE_DELAY);
    if (req_valid !== 1'b1) begin
      fail("shortest main reset: the read is not offered in cycle c+1");
    end
    expect_not_ready(reset_cycle, "with rst_n low");
    drive_main_reset(1'b1);
    #(DRIVE_DELAY / 2 + SAMPLE_DELAY);
    expect_not_ready(reset_cycle, "in which rst_n rises");

    // Expect the read taken at the first edge after the clear sweep, and its result
    wait_main_ready("rst_n held 2 cycles");
    wait_cycles(2);
    if (!first_accept_seen || first_accept_cycle != ready_rise_cycle) begin
      fail($sformatf("shortest main reset: read offered through the reset taken in cycle %0d, req_ready rose in %0d",
                     first_accept_seen ? first_accept_cycle : 0, ready_rise_cycle));
    end
    while (!marked.exists(mark) && waited < 4 * u_reference.latency) begin
      @(posedge clk);
      waited++;
    end
    if (!marked.exists(mark)) begin
      fail("shortest main reset: the read taken after the reset got no result");

      // Forget the lost read, so that the run goes on
      flight.delete();
      return;
    end
    expect_line(mark, "read after the shortest main reset", 1'b0, 0, STATE_I);
    expect_victim(mark, "read after the shortest main reset", 1'b0, 0, '0, STATE_I);
    send(2, 5, tag, PC_NEUTRAL, OP_PROBE, 1, probe_mark);
    wait_idle();
    expect_line(probe_mark, "probe of the read after the shortest main reset", 1'b1, 0, STATE_S);
    $display("shortest main reset: read taken %0d cycles after rst_n rose, allocated in way 0",
             first_accept_cycle - main_reset_release_cycle);
  endtask

  // Main reset alone in mid-traffic and mid-MBIST
  task automatic test_reset_main();
    logic [31:0] value;
    realtime reset_time;
    realtime start_time;
    int polls;

    $display("reset_main: rst_n alone in mid-traffic");
    rsp_ready_percent = 80;
    background_on = 1'b1;
    wait_cycles(400);
    stop_background();
    check_counts("before the main reset");
    background_on = 1'b1;
    wait_cycles(50);
    drive_main_reset(1'b0);
    reset_time = $realtime;
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while ((value & STATUS_READY) != 0 && polls < STATUS_LAG);
    if ((value & STATUS_READY) != 0) begin
      fail("STATUS kept showing the main domain ready during the main reset");
    end
    $display("STATUS showed the main domain not ready %0d pclk cycles after rst_n was asserted",
             int'(($realtime - reset_time) / 5.0ns));
    apb_expect(REG_STATUS, 32'h0, STATUS_READY | STATUS_MBIST_RUNNING, "STATUS during the main reset");
    apb_write(REG_CONTROL, CONTROL_SNAPSHOT);
    wait_cycles(40);
    apb_expect(REG_STATUS, STATUS_SNAPSHOT_BUSY, STATUS_READY | STATUS_SNAPSHOT_BUSY | STATUS_MBIST_RUNNING,
               "snapshot pending during the main reset");
    drive_main_reset(1'b1);
    wait_main_ready("rst_n alone");
    wait_cycles(2);
    if (first_accept_cycle != ready_rise_cycle) begin
      fail($sformatf("request held through the main reset accepted in cycle %0d, req_ready rose in %0d",
                     first_accept_cycle, ready_rise_cycle));
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while ((value & STATUS_SNAPSHOT_BUSY) != 0 && polls < 50);
    if ((value & STATUS_SNAPSHOT_BUSY) != 0) begin
      fail("snapshot requested during the main reset never answered");
    end
    for (int i = 0; i < 5; i++) begin
      apb_expect(COUNTER_REGISTERS[i], 32'h0, 32'hFFFF_FFFF, "snapshot answered after the main reset");
    end
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY, "STATUS after the main reset");
    wait_cycles(300);
    stop_background();

    $display("reset_main: first insertions after the main reset");
    check_aging(6, 30, "aging after rst_n");
    check_counts("after the main reset");

    $display("reset_main: rst_n held 2 cycles, with a read offered from the second");
    reset_shortest();
    check_counts("after the shortest main reset");

    $display("reset_main: rst_n during MBIST");
    u_jtag.idle();
    background_on = 1'b1;
    wait_cycles(100);
    mbist_start(start_time);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while ((value & STATUS_MBIST_RUNNING) == 0 && polls < 100);
    if ((value & STATUS_MBIST_RUNNING) == 0) begin
      fail("STATUS never showed MBIST running");
    end
    mbist_write_start(1'b0, 1'b1, "during MBIST");
    wait_cycles(500);
    drive_main_reset(1'b0);
    wait_cycles(20);
    drive_main_reset(1'b1);
    wait_main_ready("rst_n during MBIST");
    mbist_expect_not_done("MBIST after rst_n");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY | STATUS_MBIST_RUNNING, "STATUS after MBIST was abandoned");
    wait_cycles(400);
    stop_background();
    check_counts("after rst_n during MBIST");

    // Stop taking results so that one waits, then reset with the synchronizers bypassed. rsp_valid must
    // fall at the first edge that samples rst_n low instead of the third.
    $display("reset_main: rst_n in scan mode, which bypasses the reset synchronizers");
    background_on = 1'b1;
    wait_cycles(100);
    rsp_ready_percent = 0;
    wait_cycles(20);
    @(posedge clk);
    #(DRIVE_DELAY / 2);
    scan_mode = 1'b1;
    reset_result_limit = 1;
    drive_main_reset(1'b0);
    wait_cycles(4);
    if (!results_in_reset) begin
      fail("no result was waiting when rst_n was asserted in scan mode");
    end
    rsp_ready_percent = 80;
    drive_main_reset(1'b1);

    // Leave scan mode once the synchronizers hold the released reset
    wait_cycles(4);
    @(posedge clk);
    #(DRIVE_DELAY / 2);
    scan_mode = 1'b0;
    reset_result_limit = RESET_RESULT_LIMIT;
    wait_main_ready("rst_n in scan mode");
    wait_cycles(200);
    stop_background();
    check_counts("after rst_n in scan mode");
  endtask

  // Write INJECT, hold presetn low for the given number of pclk cycles, and read INJECT in the first cycle after.
  // The read's setup phase is sampled at the first edge that sees presetn high.
  task automatic reset_apb_short(input int cycles);
    logic [31:0] value;
    bit error;
    bit completed;
    string where = $sformatf("read of INJECT after presetn held %0d pclk cycles", cycles);

    apb_write(REG_INJECT, 32'h0000_045D);
    apb_expect(REG_INJECT, 32'h0000_045D, 32'hFFFF_FFFF, "INJECT written before a short presetn");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;

    // Allow no wait state
    u_apb.transfer(1'b0, REG_INJECT, '0, value, error, completed, 1, 1'b1);
    if (!completed || error || value !== 32'h0) begin
      fail($sformatf("%s: completed %0d pslverr %0d data %h, expected 1, 0 and 0", where, completed, error, value));
    end else begin
      $display("%s: no wait state, data %h", where, value);
    end
  endtask

  // APB reset alone in mid-traffic, and the register map
  task automatic test_reset_apb();
    logic [31:0] value;
    logic [11:0] unmapped [9] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    bit error;
    bit completed;

    $display("reset_apb: register map");
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_ALL, "STATUS when idle");
    apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after reset");
    foreach (unmapped[i]) begin
      u_apb.read(unmapped[i], value, error);
      if (!error || value !== 32'h0) begin
        fail($sformatf("read of unmapped %h: pslverr %0d prdata %h, expected pslverr 1 and 0", unmapped[i], error,
                       value));
      end
      u_apb.write(unmapped[i], 32'h8000_0101, error);
      if (!error) begin
        fail($sformatf("write of unmapped %h answered without pslverr", unmapped[i]));
      end
    end
    apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after unmapped writes");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_ALL, "STATUS after unmapped writes");

    // Writes to read-only registers are ignored without an error
    apb_write(REG_ID, 32'h1234_5678);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_ALL, "STATUS after a write");

    // INJECT without ARM stores the fields and arms nothing
    apb_write(REG_INJECT, 32'h0000_0305);
    apb_expect(REG_INJECT, 32'h0000_0305, 32'hFFFF_FFFF, "INJECT written without ARM");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_ALL, "STATUS after INJECT without ARM");
    send(3, 4, new_tag(), PC_NEUTRAL, OP_READ_UNIQUE);
    send(3, 4, TAG_FRESH + TAG_WIDTH'(fresh_tag), PC_NEUTRAL, OP_PROBE);
    wait_idle();

    $display("reset_apb: presetn held 1 and 2 pclk cycles, with a read of INJECT in the first cycle after");
    reset_apb_short(1);
    reset_apb_short(2);
    apb_expect(REG_STATUS, STATUS_READY, STATUS_ALL, "STATUS after the short presetn");

    $display("reset_apb: presetn alone in mid-traffic, injection and snapshot pending");
    rsp_ready_percent = 80;
    background_banks = 8'hBF;
    background_on = 1'b1;
    wait_cycles(200);
    apb_write(REG_INJECT, 32'h8000_0601);
    apb_expect(REG_INJECT, 32'h8000_0601, 32'h8000_077F, "INJECT armed before presetn");
    apb_write(REG_CONTROL, CONTROL_SNAPSHOT);
    @(negedge pclk);
    presetn = 1'b0;
    u_apb.transfer(1'b0, REG_ID, '0, value, error, completed, 4);
    if (completed) begin
      fail("APB transfer completed while presetn was low");
    end
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    u_apb.transfer(1'b0, REG_ID, '0, value, error, completed, 1, 1'b1);
    if (!completed || error || value !== ID_VALUE) begin
      fail($sformatf("first APB read after presetn: completed %0d pslverr %0d data %h", completed, error, value));
    end
    apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after presetn");
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY | STATUS_SNAPSHOT_BUSY | STATUS_INJECT_PENDING,
               "STATUS after presetn");

    $display("reset_apb: the abandoned injection lands on the first write or never");
    u_reference.allow_injection(6, 7'h01);
    wait_cycles(40);
    background_banks = '1;
    for (int i = 0; i < 12; i++) begin
      send(6, 4, new_tag(), PC_NEUTRAL, OP_READ_UNIQUE);
    end
    wait_cycles(200);
    stop_background();
    for (int i = 0; i < 12; i++) begin
      send(6, 4, TAG_FRESH + TAG_WIDTH'(fresh_tag - 11 + i), PC_NEUTRAL, OP_PROBE);
    end
    check_counts("after presetn");
    background_banks = '1;
  endtask

  // TAP reset alone in mid-traffic and during MBIST
  task automatic test_reset_tap();
    realtime start_time;
    longint cycles;
    longint results_before;

    $display("reset_tap: trst_n alone in mid-traffic");
    u_jtag.idle();
    tap_expect_idcode("after power-on");
    rsp_ready_percent = 80;
    background_on = 1'b1;
    wait_cycles(200);
    tap_instruction(IR_BYPASS);
    u_jtag.reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset by TMS");
    tap_instruction(IR_BYPASS);
    #7ns;
    trst_n = 1'b0;
    #30ns;
    @(negedge tck);
    trst_n = 1'b1;
    u_jtag.idle();
    tap_expect_idcode("first TAP access after trst_n");
    wait_cycles(200);

    $display("reset_tap: trst_n during MBIST");
    mbist_start(start_time);
    wait_cycles(1500);
    #3ns;
    trst_n = 1'b0;
    #45ns;
    @(negedge tck);
    trst_n = 1'b1;
    u_jtag.idle();
    tap_expect_idcode("TAP access after trst_n during MBIST");
    mbist_write_start(1'b0, 1'b0, "start bit after trst_n");
    mbist_wait_done(start_time, "MBIST after trst_n", cycles);
    results_before = result_count;
    wait_cycles(600);
    if (result_count == results_before) begin
      fail("no result after MBIST ended");
    end
    apb_expect(REG_STATUS, STATUS_READY, STATUS_READY | STATUS_MBIST_RUNNING, "STATUS after MBIST");
    stop_background();
    check_counts("after trst_n");
  endtask

  // Random tags and history rows

  function automatic logic [TAG_WIDTH-1:0] random_tag();
    return TAG_WIDTH'({$urandom(), $urandom()});
  endfunction

  // Random tag that folds into history row row of its sampled set, with a stored hash other than avoid
  function automatic logic [TAG_WIDTH-1:0] tag_in_row(input int row, input int unsigned avoid = 32'hFFFF_FFFF);
    logic [TAG_WIDTH-1:0] tag;
    int unsigned row_mask = u_reference.rows_per_set() - 1;
    do begin
      tag = random_tag();
      tag = tag ^ TAG_WIDTH'((u_reference.tag_fold(tag) ^ row) & row_mask);
    end while (u_reference.history_tag_hash(tag) == avoid);
    return tag;
  endfunction

  // Random tag in a history row of sampled set k whose stored hash matches neither entry of the row, so that its
  // first access is no reuse
  function automatic logic [TAG_WIDTH-1:0] unused_tag_in_row(input int bank, input int k, input int row);
    int absolute = k * u_reference.rows_per_set() + row;
    logic [TAG_WIDTH-1:0] tag;
    bit used;
    do begin
      tag = tag_in_row(row);
      used = 1'b0;
      for (int e = 0; e < 2; e++) begin
        used = used || (u_reference.history_valid[bank][absolute][e] &&
                        u_reference.history_hash[bank][absolute][e] == u_reference.history_tag_hash(tag));
      end
    end while (used);
    return tag;
  endfunction

  // Distinct history rows of one sampled set in random order
  function automatic void shuffled_rows(output int rows [$]);
    rows.delete();
    for (int r = 0; r < u_reference.rows_per_set(); r++) begin
      rows.push_back(r);
    end
    rows.shuffle();
  endfunction

  // OPTgen pattern of one sampled set. Lines 0 to 23 repeat in turn: the even ones hit over 24 positions and
  // fill each position to 12 one by one, and each odd one returns when exactly its first position is full, so
  // that its OPT miss rests on that position alone. Lines 24 to 35 start the pattern, line 36 shifts it by one.
  localparam int PATTERN_LINES = 24;
  localparam int PATTERN_ROUNDS = 5;
  localparam int PATTERN_START = 24;
  localparam int PATTERN_SHIFT = 36;
  localparam int PATTERN_BLOCK = 12;
  localparam int PATTERN_ODD_PCS = (2 * PATTERN_ROUNDS - 1) * PATTERN_LINES / 2;
  localparam int PATTERN_EVEN_PCS = 4;

  // Set 0 pairs neighbours in the cycle, so the later of a pair takes the buffered row. Set 1 pairs each
  // line with one accessed a few steps before it, so that most lines sit in entry 1 and read the macro.
  function automatic void pattern_lines(input bit adjacent, input int rows [$],
                                        output logic [TAG_WIDTH-1:0] tags [PATTERN_SHIFT+1]);
    int first [$];
    int second [$];
    if (adjacent) begin
      for (int j = 0; j < PATTERN_LINES; j += 2) begin
        first.push_back(j);
        second.push_back(j + 1);
      end
      for (int i = 0; i < PATTERN_LINES / 2; i += 2) begin
        first.push_back(PATTERN_LINES + i);
        second.push_back(PATTERN_LINES + i + 1);
      end
    end else begin
      first.push_back(0);
      second.push_back(2);
      for (int i = 0; i < PATTERN_LINES / 2 - 2; i++) begin
        first.push_back(PATTERN_LINES + i);
        second.push_back(2 * (i + 2));
      end
      for (int j = 0; j < 6; j++) begin
        first.push_back(2 * j + 1);
        second.push_back(2 * j + 13);
      end
      first.push_back(PATTERN_SHIFT - 2);
      second.push_back(PATTERN_SHIFT - 1);
    end
    foreach (first[i]) begin
      tags[first[i]] = tag_in_row(rows[i]);
      tags[second[i]] = tag_in_row(rows[i], u_reference.history_tag_hash(tags[first[i]]));
    end
    tags[PATTERN_SHIFT] = tag_in_row(rows[first.size()]);
  endfunction

  function automatic void pattern_order(output int order [$]);
    order.delete();
    for (int i = 0; i < PATTERN_LINES / 2; i++) begin
      order.push_back(2 * i);
      order.push_back(PATTERN_LINES + i);
    end
    for (int half = 0; half < 2; half++) begin
      if (half == 1) begin
        order.push_back(PATTERN_SHIFT);
      end
      for (int round = 0; round < PATTERN_ROUNDS; round++) begin
        for (int j = 0; j < PATTERN_LINES; j++) begin
          order.push_back(j);
        end
      end
    end
  endfunction

  // Keep the second line of a set 0 pair in the block of the first, so that it always takes the buffered row,
  // also once the shift line has moved the pairs across the block boundaries
  function automatic bit pair_open(input int k, input int step, input int order [$]);
    return k == 0 && step > 0 && step < order.size() && order[step] < PATTERN_LINES && order[step] % 2 == 1 &&
           order[step - 1] == order[step] - 1;
  endfunction

  // Run the pattern in both sampled sets of a bank, in blocks of 12 accesses every 2 cycles, with a
  // non-sampled access with a pattern line's tag after each block. Every odd line's decision trains the
  // signature of its previous access, which a probe in another bank reads back 12 accesses later, so
  // that each of these decisions shows on its own in a victim.
  //
  // Every odd line's access has a signature that no other access of the run uses, so that its one
  // decision leaves the counter at 3 or 5. A decision in a shared counter can be undone by a later one
  // in the other direction, which no probe and no total shows. The last round of odd lines never
  // returns and takes the first round's signatures again. The even lines share a few signatures a set.
  task automatic optgen_bank(input int bank);
    logic [TAG_WIDTH-1:0] tags [SAMPLED_SETS][PATTERN_SHIFT+1];
    int last_step [SAMPLED_SETS][PATTERN_SHIFT+1];
    logic [PC_WIDTH-1:0] last_pc [SAMPLED_SETS][PATTERN_SHIFT+1];
    logic [PC_WIDTH-1:0] pc;
    int odd_sent [SAMPLED_SETS];
    int even_sent [SAMPLED_SETS];
    int rows [$];
    int order [$];
    int step [SAMPLED_SETS];
    logic [PC_WIDTH-1:0] readout_pc [$];
    int readout_due [$];
    int sent = 0;
    int probe_mark;
    logic [TAG_WIDTH-1:0] probe_tag;
    bit follow_next = 1'b0;
    bit readout_sent = 1'b0;
    int readout_bank = (bank + BANKS / 2) % BANKS;
    int set;
    int line;

    for (int k = 0; k < SAMPLED_SETS; k++) begin
      shuffled_rows(rows);
      pattern_lines(k == 0, rows, tags[k]);
      step[k] = 0;
      odd_sent[k] = 0;
      even_sent[k] = 0;
      for (int j = 0; j <= PATTERN_SHIFT; j++) begin
        last_step[k][j] = -1;
      end
    end
    pattern_order(order);
    while (step[0] < order.size() || step[1] < order.size() || readout_pc.size() > 0) begin
      for (int k = 0; k <= SAMPLED_SETS; k++) begin
        for (int i = 0; i < (k < SAMPLED_SETS ? PATTERN_BLOCK : 1) || pair_open(k, step[k], order); i++) begin

          // Send the next access of set k, or after each block a non-sampled one
          if (k < SAMPLED_SETS && step[k] < order.size()) begin
            set = k * (SETS / SAMPLED_SETS);
            line = order[step[k]];
            if (line < PATTERN_LINES && line % 2 == 1 && last_step[k][line] >= 0) begin
              readout_pc.push_back(last_pc[k][line]);
              readout_due.push_back(sent + 12);
            end

            // Take the next signature of the line's kind
            if (line < PATTERN_LINES && line % 2 == 1) begin
              pc = PC_OPTGEN + PC_WIDTH'((2 * bank + k) * PATTERN_ODD_PCS + odd_sent[k] % PATTERN_ODD_PCS);
              odd_sent[k]++;
            end else begin
              pc = PC_OPTGEN_EVEN + PC_WIDTH'((2 * bank + k) * PATTERN_EVEN_PCS + even_sent[k] % PATTERN_EVEN_PCS);
              even_sent[k]++;
            end

            // Mix in READ_UNIQUE, which samples as READ_SHARED does
            send(bank, set, tags[k][line], pc, step[k] % 7 == 3 ? OP_READ_UNIQUE : OP_READ_SHARED,
                 sent == 0 ? 8 : readout_sent ? 1 : 2);
            last_step[k][line] = step[k];
            last_pc[k][line] = pc;
            optgen_last_set[bank] = k;
            optgen_last_tag[bank] = tags[k][line];
            step[k]++;
          end else if (k == SAMPLED_SETS) begin
            send(bank, SET_UNSAMPLED, tags[0][line], PC_NEUTRAL, OP_READ_SHARED, readout_sent ? 1 : 2);
          end else begin
            continue;
          end
          sent++;

          // Read a trained counter back in another bank, a probe and its follower on alternate slots
          readout_sent = 1'b0;
          if (readout_pc.size() > 0 && readout_due[0] <= sent) begin
            if (!follow_next) begin
              probe_prediction(readout_bank, SET_PROBE, readout_pc[0], 1, probe_mark, probe_tag);
            end else begin
              follow_probe(readout_bank, SET_PROBE, 1, probe_mark);
              void'(readout_pc.pop_front());
              void'(readout_due.pop_front());
            end
            follow_next = !follow_next;
            readout_sent = 1'b1;
          end
        end
      end
    end
  endtask

  // Queue entries of every bank. In order o the seven other banks decide in the cycles before bank o decides
  // twice, 2 cycles apart, so that the broadcast still serves the others when bank o's second decision arrives
  // and it waits in the second entry of the queue. Each decision trains its own signature down, and every
  // counter is then read back in the bank that decided it.
  task automatic optgen_queue_burst();
    logic [TAG_WIDTH-1:0] lines [BANKS][BANKS][2];
    logic [TAG_WIDTH-1:0] queue_fillers [BANKS][WINDOW];
    int rows [$];
    int probe_marks [BANKS][BANKS][2];
    int check_marks [BANKS][BANKS][2];
    logic [TAG_WIDTH-1:0] probe_tags [BANKS][BANKS][2];
    int bank;
    observation_t seen;

    $display("optgen: every bank deciding twice while the other seven wait, each decision trained down");
    for (int b = 0; b < BANKS; b++) begin
      shuffled_rows(rows);
      for (int o = 0; o < BANKS; o++) begin
        for (int i = 0; i < 2; i++) begin
          lines[o][b][i] = unused_tag_in_row(b, 0, rows[2 * o + i]);
        end
      end
      for (int j = 0; j < WINDOW; j++) begin
        queue_fillers[b][j] = unused_tag_in_row(b, 0, rows[2 * BANKS + j % (u_reference.rows_per_set() -
                                                                            2 * BANKS)]);
      end
      fill_set(b, SET_PROBE);
    end
    for (int o = 0; o < BANKS; o++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < (b == o ? 2 : 1); i++) begin
          send(b, SET_SAMPLED_0, lines[o][b][i], queue_pc(o, i, b), OP_READ_SHARED);
        end
      end
    end

    // Return after more than a window of accesses: an OPT miss
    for (int j = 0; j < WINDOW; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        send(b, SET_SAMPLED_0, queue_fillers[b][j], PC_SCRATCH, OP_READ_SHARED);
      end
    end
    wait_idle(8);
    for (int o = 0; o < BANKS; o++) begin
      for (int j = 1; j <= BANKS + 1; j++) begin
        bank = j < BANKS ? (o + j) % BANKS : o;
        send(bank, SET_SAMPLED_0, lines[o][bank][j == BANKS + 1 ? 1 : 0], PC_SCRATCH, OP_READ_SHARED);
      end
      wait_idle(40);
    end
    wait_idle(120);

    // Check that each bank inserts every trained signature averse
    for (int o = 0; o < BANKS; o++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < (b == o ? 2 : 1); i++) begin
          probe_prediction(b, SET_PROBE, queue_pc(o, i, b), 1, probe_marks[o][b][i], probe_tags[o][b][i]);
          follow_probe(b, SET_PROBE, 1, check_marks[o][b][i]);
        end
      end
    end
    wait_idle();
    for (int o = 0; o < BANKS; o++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < (b == o ? 2 : 1); i++) begin
          seen = marked[check_marks[o][b][i]];
          if (!seen.victim_valid || seen.victim_tag != probe_tags[o][b][i]) begin
            fail($sformatf("decision %0d of bank %0d in order %0d did not train its counter down", i + 1, b, o));
          end
        end
      end
    end
  endtask

  function automatic logic [PC_WIDTH-1:0] queue_pc(input int order, input int decision, input int bank);
    return PC_QUEUE + PC_WIDTH'((2 * order + decision) * BANKS + bank);
  endfunction

  // One sampled set's full position against the other set's time. Lines A1 to A12 of set k are reused in turn,
  // so that their twelve OPT hits fill one position, line B's access before them opens a range over it, and the
  // other set then makes a full period of accesses. B's return must still find the position full and train
  // its signature down: an access of one set never clears a position of another.
  task automatic optgen_other_set();
    logic [TAG_WIDTH-1:0] lines [BANKS][WAYS+1];
    logic [TAG_WIDTH-1:0] fillers [BANKS][WINDOW];
    int rows [$];
    int probe_marks [BANKS][SAMPLED_SETS];
    int check_marks [BANKS][SAMPLED_SETS];
    logic [TAG_WIDTH-1:0] probe_tags [BANKS][SAMPLED_SETS];
    int other;
    observation_t seen;

    for (int k = 0; k < SAMPLED_SETS; k++) begin
      $display("optgen: a full position of sampled set %0d in every bank, then a period of the other set", k);
      other = (k + 1) % SAMPLED_SETS;
      training_mark();
      for (int b = 0; b < BANKS; b++) begin
        shuffled_rows(rows);
        for (int j = 0; j <= WAYS; j++) begin
          lines[b][j] = unused_tag_in_row(b, k, rows[j]);
        end
      end
      for (int j = 0; j <= 2 * WAYS; j++) begin
        for (int b = 0; b < BANKS; b++) begin
          // Space the reuses at the broadcast rate, so that no queue overflows
          send(b, k * (SETS / SAMPLED_SETS), lines[b][j == 0 ? 0 : 1 + (j - 1) % WAYS],
               j == 0 ? PC_OTHER_SET + PC_WIDTH'(SAMPLED_SETS * b + k) : PC_SCRATCH, OP_READ_SHARED,
               j > WAYS ? 2 : 1);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        shuffled_rows(rows);
        for (int j = 0; j < WINDOW; j++) begin
          fillers[b][j] = unused_tag_in_row(b, other, rows[j]);
        end
      end
      for (int j = 0; j < WINDOW; j++) begin
        for (int b = 0; b < BANKS; b++) begin
          send(b, other * (SETS / SAMPLED_SETS), fillers[b][j], PC_SCRATCH, OP_READ_SHARED);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        send(b, k * (SETS / SAMPLED_SETS), lines[b][0], PC_SCRATCH, OP_READ_SHARED);
      end
      expect_training($sformatf("full position of set %0d", k), BANKS * WAYS, BANKS);
      for (int b = 0; b < BANKS; b++) begin
        probe_prediction(b, SET_PROBE, PC_OTHER_SET + PC_WIDTH'(SAMPLED_SETS * b + k), 1, probe_marks[b][k],
                         probe_tags[b][k]);
        follow_probe(b, SET_PROBE, 1, check_marks[b][k]);
      end
      wait_idle();
      for (int b = 0; b < BANKS; b++) begin
        seen = marked[check_marks[b][k]];
        if (!seen.victim_valid || seen.victim_tag != probe_tags[b][k]) begin
          fail($sformatf("bank %0d: the reuse over a full position of set %0d trained up after a period of set %0d",
                         b, k, other));
        end
      end
    end
  endtask

  // OPTgen positions one by one in every sampled set of every bank, a main reset, and the queues full
  task automatic test_optgen();
    longint counts [5];
    logic [TAG_WIDTH-1:0] tags [BANKS][SAMPLED_SETS];
    int rows [$];

    for (int b = 0; b < BANKS; b++) begin
      fill_set(b, SET_PROBE);
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("optgen: bank %0d, every position filled to 12 and tested alone in both sampled sets", b);
      optgen_bank(b);
      check_counts($sformatf("optgen bank %0d", b));
    end

    // Position 0 is the only one that the time counter does not clear as it advances after the reset
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SAMPLED_SETS; k++) begin
        if (u_reference.occupancy_count(b, k, 0) < WAYS) begin
          $display("note: bank %0d sampled set %0d has position 0 at %0d before the reset", b, k,
                   u_reference.occupancy_count(b, k, 0));
        end
      end
    end
    $display("optgen: main reset with full positions, then a reuse over position 0 in every sampled set");
    $display("optgen: each bank starts again with the line it sampled last, which must find no history");
    drive_main_reset(1'b0);
    wait_cycles(20);
    drive_main_reset(1'b1);
    wait_main_ready("optgen reset");
    training_mark();
    shuffled_rows(rows);
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < SAMPLED_SETS; k++) begin
          // Start with the line whose row the history buffer held at the reset, in its own set
          if (i == 0) begin
            tags[b][k] = k == optgen_last_set[b] ? optgen_last_tag[b] : tag_in_row(rows[0]);
          end
          send(b, k * (SETS / SAMPLED_SETS), tags[b][k], PC_SCRATCH, OP_READ_SHARED);
        end
      end
    end
    expect_training("reuse over position 0 after the reset", BANKS * SAMPLED_SETS, 0);

    optgen_queue_burst();
    optgen_other_set();
    check_counts("optgen");
  endtask

  // One sampled access of a list built before it is sent
  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    logic [PC_WIDTH-1:0]  pc;
  } access_t;

  // Window flags of every history entry. Lines a and b of each row go a, b, a, b, so that every entry is
  // marked and found inside the window, with a reuse at distance 96 and one at 95. Each line then returns
  // exactly 576 accesses after its last access, six periods later with both flags clear, which is an OPT
  // miss although its stamp points at the position of the access.
  localparam int WINDOW_RETURN = 6 * WINDOW;

  function automatic void window_lists(input int index, output access_t first [$], output access_t second [$]);
    int rows = u_reference.rows_per_set();
    logic [TAG_WIDTH-1:0] guard = tag_in_row(rows - 1);
    logic [TAG_WIDTH-1:0] far = tag_in_row(rows - 1, u_reference.history_tag_hash(guard));
    logic [TAG_WIDTH-1:0] near = tag_in_row(rows - 2);
    logic [TAG_WIDTH-1:0] filler = tag_in_row(0);
    logic [TAG_WIDTH-1:0] row_tags [$];
    logic [TAG_WIDTH-1:0] line_tags [$];
    int last [$];
    int next = 0;
    access_t access;

    first.delete();
    second.delete();
    for (int r = 0; r < rows; r++) begin
      row_tags.push_back(tag_in_row(r));
      row_tags.push_back(tag_in_row(r, u_reference.history_tag_hash(row_tags[2*r])));
    end

    // Send a, b, a, b for every row. The far line follows a line of its row at 0 and 96, so that it sits in
    // entry 1 and its return takes the buffered row. The near one comes at 3 and 98.
    while (next < 4 * rows) begin
      int index_now = first.size();
      access.pc = PC_DISTANCE + PC_WIDTH'(index);
      if (index_now == 0 || index_now == WINDOW) begin
        access.tag = guard;
      end else if (index_now == 1 || index_now == WINDOW + 1) begin
        access.tag = far;
      end else if (index_now == 3 || index_now == WINDOW + 2) begin
        access.tag = near;
      end else begin
        access.tag = row_tags[2 * (next / 4) + next % 2];
        access.pc = PC_WINDOW + PC_WIDTH'(index);
        if (next % 4 >= 2) begin
          line_tags.push_back(access.tag);
          last.push_back(index_now);
        end
        next++;
      end
      first.push_back(access);
    end

    // Return each row line 576 accesses after its last access, with the line of row 0 in between
    foreach (line_tags[i]) begin
      while (first.size() + second.size() < last[i] + WINDOW_RETURN) begin
        access.tag = filler;
        access.pc = PC_WINDOW_FILLER + PC_WIDTH'(index);
        second.push_back(access);
      end
      access.tag = line_tags[i];
      access.pc = PC_WINDOW_RETURN;
      second.push_back(access);
    end
  endfunction

  task automatic test_window();
    access_t first [BANKS][SAMPLED_SETS][$];
    access_t second [BANKS][SAMPLED_SETS][$];
    int length;

    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SAMPLED_SETS; k++) begin
        window_lists(2 * b + k, first[b][k], second[b][k]);
      end
    end
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      for (int k = 0; k < SAMPLED_SETS; k++) begin
        $display("window: banks %0d and %0d, sampled set %0d, every history entry marked and reused", 2 * pair,
                 2 * pair + 1, k);
        // Space out the three extra reuses, which the training queues could not take at once
        length = first[2*pair][k].size();
        for (int i = 0; i < length; i++) begin
          for (int j = 0; j < 2; j++) begin
            send(2 * pair + j, k * (SETS / SAMPLED_SETS), first[2*pair+j][k][i].tag, first[2*pair+j][k][i].pc,
                 OP_READ_SHARED, j == 0 && (i == WINDOW || i == WINDOW + 2) ? 8 : 1);
          end
        end
        // Let the training queues drain, since a bank alone decides at the broadcast rate
        for (int j = 0; j < 2; j++) begin
          wait_idle(24);
          $display("window: bank %0d, sampled set %0d, every line back after six periods", 2 * pair + j, k);
          foreach (second[2*pair+j][k][i]) begin
            send(2 * pair + j, k * (SETS / SAMPLED_SETS), second[2*pair+j][k][i].tag, second[2*pair+j][k][i].pc,
                 OP_READ_SHARED, 2);
          end
        end
        check_counts($sformatf("window banks %0d and %0d set %0d", 2 * pair, 2 * pair + 1, k));
      end
    end
  endtask

  // Arm an injection without the register checks of arm_injection, for runs that take many
  task automatic arm_quickly(input int bank, input logic [CHECK_WIDTH-1:0] mask);
    logic [31:0] value;
    value = '0;
    value[INJECT_ARM] = 1'b1;
    value[10:8] = 3'(bank);
    value[CHECK_WIDTH-1:0] = mask;
    apb_write(REG_INJECT, value);
    u_reference.arm_injection(bank, mask);
    wait_cycles(8);
  endtask

  // Wait until the injection armed by the last write has been taken, while other traffic goes on
  task automatic wait_injection_taken(input int bank, input string where);
    logic [31:0] value;
    int polls = 0;
    do begin
      apb_read(REG_INJECT, value);
      polls++;
    end while (value[INJECT_ARM] && polls < 40);
    if (value[INJECT_ARM]) begin
      fail($sformatf("%s: injection into bank %0d never applied", where, bank));
    end
  endtask

  // Wait until every request of one bank has its result, and the model has taken it
  task automatic wait_bank_idle(input int bank);
    bit busy;
    do begin
      busy = presenting && u_reference.bank_of(presented.address) == bank;
      foreach (pending[i]) begin
        busy = busy || u_reference.bank_of(pending[i].address) == bank;
      end
      foreach (flight[i]) begin
        busy = busy || u_reference.bank_of(flight[i].request.address) == bank;
      end
      if (busy) begin
        @(posedge clk);
      end
    end while (busy);
  endtask

  // Age and state of a way, as the reference model holds them
  function automatic int model_age(input int bank, input int set, input int way);
    if (u_reference.sets[bank * SETS + set].size() != 1) begin
      fail($sformatf("bank %0d set %0d has %0d candidate states", bank, set,
                     u_reference.sets[bank * SETS + set].size()));
    end
    return int'(u_reference.sets[bank * SETS + set][0][way].age);
  endfunction

  function automatic logic [STATE_WIDTH-1:0] model_state(input int bank, input int set, input int way);
    return u_reference.sets[bank * SETS + set][0][way].state;
  endfunction

  // Hit a way at age 0 without changing its state, so that the hit writes no tag
  function automatic void refresh_way(input int bank, input int set, input logic [TAG_WIDTH-1:0] tag,
                                      input logic [STATE_WIDTH-1:0] state);
    send(bank, set, tag, PC_NEUTRAL, state == STATE_E || state == STATE_M ? OP_READ_UNIQUE : OP_READ_SHARED);
  endfunction

  // Make way victim the oldest good way: refresh every way below it of at least its age, and every way above it
  // of a higher age
  task automatic plan_victim(input int bank, input int set, input int bad, input int victim,
                             input logic [TAG_WIDTH-1:0] lines [WAYS]);
    int victim_age;
    wait_bank_idle(bank);
    victim_age = model_age(bank, set, victim);
    if (victim_age == 0) begin
      fail($sformatf("bank %0d way %0d is at age 0 and cannot be made the oldest", bank, victim));
    end
    for (int w = 0; w < WAYS; w++) begin
      if (w != bad && w != victim && model_state(bank, set, w) != STATE_I &&
          (model_age(bank, set, w) > victim_age || (w < victim && model_age(bank, set, w) == victim_age))) begin
        refresh_way(bank, set, lines[w], model_state(bank, set, w));
      end
    end
  endtask

  // Every ordered pair of a bad way and the oldest good way, in every bank. In turn t, way (t + b) mod 12 of
  // bank b is the bad way. Each step allocates it averse at age 7 and gives it a double-bit error, on that
  // allocation or on a flush after it, and a friendly miss must then take the next way in turn, which is at
  // age 1 or more and the oldest good way. A bad way that took part in the ranking would leave the miss without
  // a victim. The first step of every turn also corrects a single-bit error in a third way.
  task automatic test_ways();
    int set = SET_WAYS;
    logic [TAG_WIDTH-1:0] lines [BANKS][WAYS];
    int bad [BANKS];
    int previous_bad [BANKS];
    int victim;
    int corrected;
    int check_bit;
    int marks [$];
    int expected_ways [$];
    logic [TAG_WIDTH-1:0] expected_tags [$];
    int bad_ways [$];
    int banks [$];
    observation_t seen;

    $display("ways: training one signature averse");
    prepare_averse(0, SET_SAMPLED_0, 0, PC_AVERSE, 1);

    // Fill with friendly lines of random tags
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        lines[b][w] = random_tag();
        send(b, set, lines[b][w], PC_NEUTRAL, OP_READ_SHARED);
      end
    end
    wait_idle(8);

    for (int turn = 0; turn < WAYS; turn++) begin
      $display("ways: turn %0d, bad ways %0d to %0d across the banks, each other way the victim once", turn, turn,
               (turn + BANKS - 1) % WAYS);

      // Refill the last turn's bad way and flush this turn's
      for (int b = 0; b < BANKS; b++) begin
        bad[b] = (turn + b) % WAYS;
        if (turn > 0) begin
          lines[b][previous_bad[b]] = random_tag();
          send(b, set, lines[b][previous_bad[b]], PC_NEUTRAL, OP_READ_SHARED);
        end
        send(b, set, lines[b][bad[b]], PC_NEUTRAL, OP_FLUSH);
      end

      for (int step = 0; step < WAYS - 1; step++) begin
        for (int b = 0; b < BANKS; b++) begin
          plan_victim(b, set, bad[b], (bad[b] + 1 + step) % WAYS, lines[b]);

          // In odd steps allocate the bad way averse now, and let the error land on its flush
          if (step % 2 == 1) begin
            lines[b][bad[b]] = random_tag();
            send(b, set, lines[b][bad[b]], PC_AVERSE, OP_READ_SHARED);
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          victim = (bad[b] + 1 + step) % WAYS;

          // Correct a single-bit error in a third way
          if (step == 0) begin
            corrected = (victim + 1) % WAYS == bad[b] ? (victim + 2) % WAYS : (victim + 1) % WAYS;
            check_bit = (corrected + b + turn) % CHECK_WIDTH;
            wait_bank_idle(b);
            arm_quickly(b, CHECK_WIDTH'(1) << check_bit);
            send(b, set, lines[b][corrected], PC_NEUTRAL, OP_READ_UNIQUE);
            wait_injection_taken(b, $sformatf("single in way %0d", corrected));
            wait_bank_idle(b);
          end

          // Allocate the bad way averse with a double-bit error, or flush it with one, then miss friendly
          check_bit = (bad[b] + b + step) % CHECK_WIDTH;
          if (step % 2 == 1) begin
            wait_bank_idle(b);
          end
          arm_quickly(b, (CHECK_WIDTH'(1) << check_bit) | (CHECK_WIDTH'(1) << ((check_bit + 3) % CHECK_WIDTH)));
          if (step % 2 == 1) begin
            send(b, set, lines[b][bad[b]], PC_NEUTRAL, OP_FLUSH);
          end else begin
            lines[b][bad[b]] = random_tag();
            send(b, set, lines[b][bad[b]], PC_AVERSE, OP_READ_SHARED);
          end
          wait_injection_taken(b, $sformatf("double in way %0d", bad[b]));
          marks.push_back(new_mark());
          expected_ways.push_back(victim);
          expected_tags.push_back(lines[b][victim]);
          bad_ways.push_back(bad[b]);
          banks.push_back(b);
          lines[b][victim] = random_tag();
          send(b, set, lines[b][victim], PC_NEUTRAL, OP_READ_SHARED, 1, marks[$]);
        end
      end
      previous_bad = bad;
    end
    wait_idle();
    foreach (marks[i]) begin
      if (marked_result(marks[i], "ways", seen) && (seen.way != WAY_BITS'(expected_ways[i]) ||
          !seen.victim_valid || seen.victim_tag != expected_tags[i])) begin
        fail($sformatf("bank %0d with bad way %0d at age 7 allocated way %0d, expected the oldest good way %0d",
                       banks[i], bad_ways[i], seen.way, expected_ways[i]));
      end
    end
    $display("ways: %0d victims checked, every ordered pair of a bad way and the victim in every bank",
             marks.size());
    check_counts("ways");
  endtask

  // Run selection and watchdog

  initial begin : run
    int limit;
    void'($value$plusargs("test=%s", test_name));
    wait (clocks_running);
    case (test_name)
      "mbist": limit = 30000;
      "mbist_faults": limit = 40000;
      "reset_main": limit = 30000;
      "reset_tap": limit = 30000;
      "sampler": limit = 30000;
      "optgen": limit = 40000;
      "window": limit = 40000;
      "ways": limit = 100000;
      default: limit = 20000;
    endcase
    fork
      begin
        wait_cycles(limit);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_run();
      end
    join_none
    $display("test %s", test_name);
    start_run(test_name == "errors" ? 1 : -1);
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_faults": test_mbist_faults();
      "hazard": test_hazard();
      "sampler": test_sampler();
      "errors": test_errors();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "optgen": test_optgen();
      "window": test_window();
      "ways": test_ways();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
