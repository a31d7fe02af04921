// Cache slice top level

module llc_slice
  import llc_pkg::*;
(
  // Clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // Mesh stop
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [ADDR_WIDTH-1:0]   req_addr,
  input  logic [PC_WIDTH-1:0]     req_pc,
  input  logic [OPCODE_WIDTH-1:0] req_opcode,

  // Mesh link
  input  logic                    link_in_valid,
  input  logic [FLIT_WIDTH-1:0]   link_in_flit,
  output logic                    link_out_valid,
  output logic [FLIT_WIDTH-1:0]   link_out_flit,

  // Data array
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [ADDR_WIDTH-1:0]   rsp_addr,
  output logic [OPCODE_WIDTH-1:0] rsp_opcode,
  output logic                    rsp_hit,
  output logic [WAY_BITS-1:0]     rsp_way,
  output logic [STATE_WIDTH-1:0]  rsp_state,
  output logic                    rsp_victim_valid,
  output logic [WAY_BITS-1:0]     rsp_victim_way,
  output logic [TAG_WIDTH-1:0]    rsp_victim_tag,
  output logic [STATE_WIDTH-1:0]  rsp_victim_state,
  output logic [ERROR_WIDTH-1:0]  rsp_error,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // JTAG
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,

  // Scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Eight FIFO entries behind the response output register
  localparam int RESPONSE_SLOTS = 9;

  logic                                main_rst_n;
  logic                                apb_rst_n;

  // Ingress and request bus
  logic                                ingress_ready;
  logic                                accept_enable;
  logic                                dispatch;
  logic [ADDR_WIDTH-1:0]               dispatch_addr;
  logic [PC_WIDTH-1:0]                 dispatch_pc;
  logic [OPCODE_WIDTH-1:0]             dispatch_opcode;
  logic                                ingress_idle;
  logic [BANKS-1:0]                    bank_req_valid;
  logic [SET_BITS-1:0]                 bank_req_set;
  logic [TAG_WIDTH-1:0]                bank_req_tag;
  logic [PC_WIDTH-1:0]                 bank_req_pc;
  logic [OPCODE_WIDTH-1:0]             bank_req_opcode;

  // In-flight queue and egress
  logic [ADDR_WIDTH-1:0]               inflight_addr;
  logic [OPCODE_WIDTH-1:0]             inflight_opcode;
  logic                                inflight_pop;
  logic                                inflight_empty;
  logic                                response_taken;
  logic                                corrected_event;
  logic                                uncorrectable_event;

  // Bank results
  logic [BANKS-1:0]                    bank_rsp_valid;
  logic [BANKS-1:0]                    bank_rsp_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]      bank_rsp_way;
  logic [BANKS-1:0][STATE_WIDTH-1:0]   bank_rsp_state;
  logic [BANKS-1:0]                    bank_rsp_victim_valid;
  logic [BANKS-1:0][WAY_BITS-1:0]      bank_rsp_victim_way;
  logic [BANKS-1:0][TAG_WIDTH-1:0]     bank_rsp_victim_tag;
  logic [BANKS-1:0][STATE_WIDTH-1:0]   bank_rsp_victim_state;
  logic [BANKS-1:0][ERROR_WIDTH-1:0]   bank_rsp_error;

  // Training
  logic [BANKS-1:0]                    train_out_valid;
  logic [BANKS-1:0][PC_WIDTH-1:0]      train_out_index;
  logic [BANKS-1:0]                    train_out_up;
  logic                                train_in_valid;
  logic [PC_WIDTH-1:0]                 train_in_index;
  logic                                train_in_up;
  logic                                train_up_event;
  logic                                train_down_event;
  logic                                train_dropped_event;
  logic                                training_idle;
  logic                                traffic_idle;

  // Counters and APB handshakes
  logic                                snapshot_request;
  logic                                snapshot_clear;
  logic                                snapshot_ack;
  logic [4:0][31:0]                    snapshot;
  logic                                inject_request;
  logic [BANK_BITS-1:0]                inject_bank;
  logic [CHECK_WIDTH-1:0]              inject_mask;
  logic                                inject_ack;
  logic [BANKS-1:0]                    cfg_inject_valid;
  logic [CHECK_WIDTH-1:0]              cfg_inject_mask;
  logic [BANKS-1:0]                    sts_inject_done;
  logic [BANKS-1:0]                    sts_ready;
  logic                                apb_ready;

  // MBIST
  logic                                mbist_start;
  logic                                mbist_done;
  logic [BANKS*BANK_MACROS-1:0]        mbist_result;
  logic                                mbist_running;
  logic                                mbist_enable;
  logic                                mbist_valid;
  logic                                mbist_write;
  logic [SET_BITS-1:0]                 mbist_addr;
  logic                                mbist_invert;
  logic                                mbist_checker;
  logic                                mbist_clear;
  logic [BANKS-1:0][BANK_MACROS-1:0]   mbist_fail;

  // Link
  logic                                link_middle_valid;
  logic [FLIT_WIDTH-1:0]               link_middle_flit;

  // Synchronize the resets
  reset_sync u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (main_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Hold req_ready low from the pin's fall until the synchronized reset has cleared the ingress.
  // The ready register clears two edges after the first edge that samples rst_n low, which is
  // after the pin has risen again when the reset lasts 2 cycles.
  assign req_ready = ingress_ready && rst_n && main_rst_n;

  // Hold apb_pready low with the pin alone, since the APB registers also clear on the pin
  assign apb_pready = apb_ready && presetn;

  // Ingress
  llc_ingress #(
    .CREDITS (RESPONSE_SLOTS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_pc          (req_pc),
    .req_opcode      (req_opcode),
    .ready           (ingress_ready),
    .accept_enable   (accept_enable),
    .bank_busy       (bank_req_valid),
    .response_taken  (response_taken),
    .dispatch        (dispatch),
    .dispatch_addr   (dispatch_addr),
    .dispatch_pc     (dispatch_pc),
    .dispatch_opcode (dispatch_opcode),
    .idle            (ingress_idle)
  );

  llc_request_bus u_request_bus (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .dispatch        (dispatch),
    .dispatch_addr   (dispatch_addr),
    .dispatch_pc     (dispatch_pc),
    .dispatch_opcode (dispatch_opcode),
    .bank_valid      (bank_req_valid),
    .bank_set        (bank_req_set),
    .bank_tag        (bank_req_tag),
    .bank_pc         (bank_req_pc),
    .bank_opcode     (bank_req_opcode)
  );

  llc_inflight_queue u_inflight_queue (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .push        (dispatch),
    .push_addr   (dispatch_addr),
    .push_opcode (dispatch_opcode),
    .pop         (inflight_pop),
    .head_addr   (inflight_addr),
    .head_opcode (inflight_opcode),
    .empty       (inflight_empty)
  );

  // Egress
  llc_egress u_egress (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .bank_rsp_valid        (bank_rsp_valid),
    .bank_rsp_hit          (bank_rsp_hit),
    .bank_rsp_way          (bank_rsp_way),
    .bank_rsp_state        (bank_rsp_state),
    .bank_rsp_victim_valid (bank_rsp_victim_valid),
    .bank_rsp_victim_way   (bank_rsp_victim_way),
    .bank_rsp_victim_tag   (bank_rsp_victim_tag),
    .bank_rsp_victim_state (bank_rsp_victim_state),
    .bank_rsp_error        (bank_rsp_error),
    .request_addr          (inflight_addr),
    .request_opcode        (inflight_opcode),
    .request_pop           (inflight_pop),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_addr              (rsp_addr),
    .rsp_opcode            (rsp_opcode),
    .rsp_hit               (rsp_hit),
    .rsp_way               (rsp_way),
    .rsp_state             (rsp_state),
    .rsp_victim_valid      (rsp_victim_valid),
    .rsp_victim_way        (rsp_victim_way),
    .rsp_victim_tag        (rsp_victim_tag),
    .rsp_victim_state      (rsp_victim_state),
    .rsp_error             (rsp_error),
    .response_taken        (response_taken),
    .corrected_event       (corrected_event),
    .uncorrectable_event   (uncorrectable_event)
  );

  // Training
  llc_training u_training (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .train_out_valid (train_out_valid),
    .train_out_index (train_out_index),
    .train_out_up    (train_out_up),
    .train_in_valid  (train_in_valid),
    .train_in_index  (train_in_index),
    .train_in_up     (train_in_up),
    .up_event        (train_up_event),
    .down_event      (train_down_event),
    .dropped_event   (train_dropped_event),
    .idle            (training_idle)
  );

  // Counters
  llc_counters u_counters (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .events           ({train_dropped_event, train_down_event, train_up_event, uncorrectable_event, corrected_event}),
    .snapshot_request (snapshot_request),
    .snapshot_clear   (snapshot_clear),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // Error injection
  llc_injection u_injection (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .inject_request   (inject_request),
    .inject_bank      (inject_bank),
    .inject_mask      (inject_mask),
    .inject_ack       (inject_ack),
    .cfg_inject_valid (cfg_inject_valid),
    .cfg_inject_mask  (cfg_inject_mask),
    .sts_inject_done  (sts_inject_done)
  );

  // APB registers
  llc_apb_registers u_apb_registers (
    .pclk             (pclk),
    .presetn          (presetn),
    .rst_n            (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[11:2]),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pslverr      (apb_pslverr),
    .ready            (apb_ready),
    .snapshot_request (snapshot_request),
    .snapshot_clear   (snapshot_clear),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot),
    .inject_request   (inject_request),
    .inject_bank      (inject_bank),
    .inject_mask      (inject_mask),
    .inject_ack       (inject_ack),
    .main_ready       (accept_enable),
    .mbist_running    (mbist_running)
  );

  // Test access port
  llc_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_result)
  );

  // MBIST controller
  assign traffic_idle = ingress_idle && inflight_empty && training_idle;

  llc_mbist_controller u_mbist_controller (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .start          (mbist_start),
    .done           (mbist_done),
    .fail           (mbist_result),
    .traffic_idle   (traffic_idle),
    .bank_ready     (sts_ready),
    .traffic_enable (accept_enable),
    .running        (mbist_running),
    .mbist_enable   (mbist_enable),
    .mbist_valid    (mbist_valid),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_checker  (mbist_checker),
    .mbist_clear    (mbist_clear),
    .mbist_fail     (mbist_fail)
  );

  // Link stages, near a third and two thirds of the width
  llc_link_stage u_link_first (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (link_in_valid),
    .in_flit   (link_in_flit),
    .out_valid (link_middle_valid),
    .out_flit  (link_middle_flit)
  );

  llc_link_stage u_link_second (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (link_middle_valid),
    .in_flit   (link_middle_flit),
    .out_valid (link_out_valid),
    .out_flit  (link_out_flit)
  );

  // Tag banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tag_bank u_bank (
      .clk              (clk),
      .rst_n            (main_rst_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in[BANK_SCAN_CHAINS*b +: BANK_SCAN_CHAINS]),
      .scan_out         (scan_out[BANK_SCAN_CHAINS*b +: BANK_SCAN_CHAINS]),
      .req_valid        (bank_req_valid[b]),
      .req_set          (bank_req_set),
      .req_tag          (bank_req_tag),
      .req_pc           (bank_req_pc),
      .req_opcode       (bank_req_opcode),
      .rsp_valid        (bank_rsp_valid[b]),
      .rsp_hit          (bank_rsp_hit[b]),
      .rsp_way          (bank_rsp_way[b]),
      .rsp_state        (bank_rsp_state[b]),
      .rsp_victim_valid (bank_rsp_victim_valid[b]),
      .rsp_victim_way   (bank_rsp_victim_way[b]),
      .rsp_victim_tag   (bank_rsp_victim_tag[b]),
      .rsp_victim_state (bank_rsp_victim_state[b]),
      .rsp_error        (bank_rsp_error[b]),
      .train_out_valid  (train_out_valid[b]),
      .train_out_index  (train_out_index[b]),
      .train_out_up     (train_out_up[b]),
      .train_in_valid   (train_in_valid),
      .train_in_index   (train_in_index),
      .train_in_up      (train_in_up),
      .mbist_enable     (mbist_enable),
      .mbist_valid      (mbist_valid),
      .mbist_write      (mbist_write),
      .mbist_addr       (mbist_addr),
      .mbist_invert     (mbist_invert),
      .mbist_checker    (mbist_checker),
      .mbist_clear      (mbist_clear),
      .mbist_fail       (mbist_fail[b]),
      .cfg_inject_valid (cfg_inject_valid[b]),
      .cfg_inject_mask  (cfg_inject_mask),
      .sts_inject_done  (sts_inject_done[b]),
      .sts_ready        (sts_ready[b])
    );
  end

endmodule
