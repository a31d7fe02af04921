// Tag bank

module tag_bank
  import llc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic                        req_valid,
  input  logic [SET_BITS-1:0]         req_set,
  input  logic [TAG_WIDTH-1:0]        req_tag,
  input  logic [PC_WIDTH-1:0]         req_pc,
  input  logic [OPCODE_WIDTH-1:0]     req_opcode,
  output logic                        rsp_valid,
  output logic                        rsp_hit,
  output logic [WAY_BITS-1:0]         rsp_way,
  output logic [STATE_WIDTH-1:0]      rsp_state,
  output logic                        rsp_victim_valid,
  output logic [WAY_BITS-1:0]         rsp_victim_way,
  output logic [TAG_WIDTH-1:0]        rsp_victim_tag,
  output logic [STATE_WIDTH-1:0]      rsp_victim_state,
  output logic [ERROR_WIDTH-1:0]      rsp_error,
  output logic                        train_out_valid,
  output logic [PC_WIDTH-1:0]         train_out_index,
  output logic                        train_out_up,
  input  logic                        train_in_valid,
  input  logic [PC_WIDTH-1:0]         train_in_index,
  input  logic                        train_in_up,
  input  logic                        mbist_enable,
  input  logic                        mbist_valid,
  input  logic                        mbist_write,
  input  logic [SET_BITS-1:0]         mbist_addr,
  input  logic                        mbist_invert,
  input  logic                        mbist_checker,
  input  logic                        mbist_clear,
  output logic [BANK_MACROS-1:0]      mbist_fail,
  input  logic                        cfg_inject_valid,
  input  logic [CHECK_WIDTH-1:0]      cfg_inject_mask,
  output logic                        sts_inject_done,
  output logic                        sts_ready
);

  localparam int ROW_WIDTH = WAYS * CODEWORD_WIDTH;
  localparam int AGE_ROW_WIDTH = WAYS * AGE_WIDTH;
  localparam int TAG_ENTRY_WIDTH = CHECK_WIDTH + WAYS + TAG_MACROS + ROW_WIDTH;

  // Reset and test
  logic bank_rst_n;
  logic test_enable;
  logic test_valid;
  logic test_write;
  logic [SET_BITS-1:0] test_addr;
  logic test_invert;
  logic test_checker;
  logic test_clear;
  logic [TAG_MACROS-1:0] tag_fail;
  logic age_fail;
  logic history_fail;
  logic predictor_fail;
  logic unused_scan;

  // Sweep
  logic sweep_active;
  logic [SET_BITS-1:0] sweep_row;
  logic clear;

  // B0
  logic b0_valid;
  logic [SET_BITS-1:0] b0_set;
  logic [TAG_WIDTH-1:0] b0_tag;
  logic [PC_WIDTH-1:0] b0_pc;
  logic [OPCODE_WIDTH-1:0] b0_opcode;

  // Arrays and write buffers
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] tag_macro_row;
  logic [WAYS-1:0][AGE_WIDTH-1:0] age_macro_ages;
  logic buffer_load;
  logic tag_drain;
  logic [SET_BITS-1:0] tag_buffer_set;
  logic [TAG_ENTRY_WIDTH-1:0] tag_fill_data;
  logic [TAG_ENTRY_WIDTH-1:0] tag_buffer_data;
  logic [CHECK_WIDTH-1:0] tag_buffer_inject_mask;
  logic [WAYS-1:0] tag_buffer_inject_way;
  logic [TAG_MACROS-1:0] tag_buffer_macros;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] tag_buffer_row;
  logic tag_b1_match;
  logic tag_b2_match;
  logic tag_b2_select;
  logic age_drain;
  logic [SET_BITS-1:0] age_buffer_set;
  logic [WAYS-1:0][AGE_WIDTH-1:0] age_buffer_ages;
  logic age_b1_match;
  logic age_b2_match;
  logic age_b2_select;

  // B1 and B2
  logic [SET_BITS-1:0] b1_set;
  logic b2_valid;
  logic [SET_BITS-1:0] b2_set;
  logic [TAG_WIDTH-1:0] b2_tag;
  logic [TAG_WIDTH-1:0] b2_west_tag;
  logic [TAG_WIDTH-1:0] b2_east_tag;
  logic [OPCODE_WIDTH-1:0] b2_opcode;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] b2_codeword;
  logic [WAYS-1:0][TAG_WIDTH-1:0] b2_compare;
  logic [WAYS-1:0][CHECK_WIDTH-1:0] b2_syndrome;
  logic [WAYS-1:0][AGE_WIDTH-1:0] b2_ages;

  // B3
  logic b3_valid;
  logic [SET_BITS-1:0] b3_set;
  logic [TAG_WIDTH-1:0] b3_tag;
  logic [OPCODE_WIDTH-1:0] b3_opcode;
  logic b3_hit;
  logic [WAYS-1:0] b3_hit_way;
  logic [WAYS-1:0] b3_oldest;
  logic [WAYS-1:0] b3_line_valid;
  logic [WAYS-1:0] b3_corrected;
  logic [WAYS-1:0] b3_bad;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] b3_codeword;
  logic [WAYS-1:0][AGE_WIDTH-1:0] b3_ages;
  logic predictor_lookup;
  logic friendly;
  logic inject_armed;
  logic [CHECK_WIDTH-1:0] inject_mask;
  logic inject_apply;
  logic allocate;
  logic age_write;
  logic [WAYS-1:0] target;
  logic tag_fill;
  logic [TAG_MACROS-1:0] fill_macros;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] fill_row;
  logic [WAYS-1:0] fill_inject_way;
  logic [WAYS-1:0][AGE_WIDTH-1:0] new_ages;
  logic result_hit;
  logic [WAY_BITS-1:0] result_way;
  logic [STATE_WIDTH-1:0] result_state;
  logic result_victim_valid;
  logic [WAY_BITS-1:0] result_victim_way;
  logic [TAG_WIDTH-1:0] result_victim_tag;
  logic [STATE_WIDTH-1:0] result_victim_state;
  logic [ERROR_WIDTH-1:0] result_error;

  // Register the reset once more
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Leave scan to the stitched netlist
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_mode, scan_in};

  // Register test inputs
  bank_mbist u_mbist (
    .clk,
    .rst_n         (bank_rst_n),
    .mbist_enable,
    .mbist_valid,
    .mbist_write,
    .mbist_addr,
    .mbist_invert,
    .mbist_checker,
    .mbist_clear,
    .test_enable,
    .test_valid,
    .test_write,
    .test_addr,
    .test_invert,
    .test_checker,
    .test_clear
  );

  assign mbist_fail = {predictor_fail, history_fail, age_fail, tag_fail};

  // Clear arrays after reset and after MBIST
  clear_sweep u_sweep (
    .clk,
    .rst_n        (bank_rst_n),
    .test_enable,
    .sweep_active,
    .sweep_row,
    .ready        (sts_ready)
  );

  assign clear = sweep_active || test_enable;

  // B0 request register
  bank_request u_request (
    .clk,
    .rst_n      (bank_rst_n),
    .ready      (sts_ready),
    .req_valid,
    .req_set,
    .req_tag,
    .req_pc,
    .req_opcode,
    .b0_valid,
    .b0_set,
    .b0_tag,
    .b0_pc,
    .b0_opcode
  );

  // Tag macros and their write buffer
  assign buffer_load = b3_valid || clear;
  assign tag_fill_data = {inject_mask, fill_inject_way, fill_macros, fill_row};

  tag_array u_tag_array (
    .clk,
    .rst_n         (bank_rst_n),
    .read_enable   (b0_valid),
    .read_set      (b0_set),
    .write_enable  (tag_drain),
    .write_macros  (tag_buffer_macros),
    .write_set     (tag_buffer_set),
    .write_row     (tag_buffer_row),
    .sweep_active,
    .sweep_row,
    .test_enable,
    .test_valid,
    .test_write,
    .test_addr,
    .test_invert,
    .test_checker,
    .test_clear,
    .read_row      (tag_macro_row),
    .mbist_fail    (tag_fail)
  );

  write_buffer #(
    .WIDTH (TAG_ENTRY_WIDTH)
  ) u_tag_buffer (
    .clk,
    .rst_n      (bank_rst_n),
    .clear,
    .port_busy  (b0_valid),
    .load       (buffer_load),
    .fill_valid (tag_fill),
    .fill_set   (b3_set),
    .fill_data  (tag_fill_data),
    .b0_set,
    .b1_set,
    .drain      (tag_drain),
    .set        (tag_buffer_set),
    .data       (tag_buffer_data),
    .b1_match   (tag_b1_match),
    .b2_match   (tag_b2_match),
    .b2_select  (tag_b2_select)
  );

  assign {tag_buffer_inject_mask, tag_buffer_inject_way, tag_buffer_macros, tag_buffer_row} = tag_buffer_data;

  // Age macro and its write buffer
  age_array u_age_array (
    .clk,
    .rst_n         (bank_rst_n),
    .read_enable   (b0_valid),
    .read_set      (b0_set),
    .write_enable  (age_drain),
    .write_set     (age_buffer_set),
    .write_ages    (age_buffer_ages),
    .sweep_active,
    .sweep_row,
    .test_enable,
    .test_valid,
    .test_write,
    .test_addr,
    .test_invert,
    .test_checker,
    .test_clear,
    .read_ages     (age_macro_ages),
    .mbist_fail    (age_fail)
  );

  write_buffer #(
    .WIDTH (AGE_ROW_WIDTH)
  ) u_age_buffer (
    .clk,
    .rst_n      (bank_rst_n),
    .clear,
    .port_busy  (b0_valid),
    .load       (buffer_load),
    .fill_valid (age_write),
    .fill_set   (b3_set),
    .fill_data  (new_ages),
    .b0_set,
    .b1_set,
    .drain      (age_drain),
    .set        (age_buffer_set),
    .data       (age_buffer_ages),
    .b1_match   (age_b1_match),
    .b2_match   (age_b2_match),
    .b2_select  (age_b2_select)
  );

  // B1
  tag_compare u_compare (
    .clk,
    .rst_n            (bank_rst_n),
    .b0_valid,
    .b0_set,
    .b0_tag,
    .b0_opcode,
    .macro_row        (tag_macro_row),
    .macro_ages       (age_macro_ages),
    .tag_buffer_match (tag_b1_match),
    .tag_buffer_row,
    .age_buffer_match (age_b1_match),
    .age_buffer_ages,
    .b1_set,
    .b2_valid,
    .b2_set,
    .b2_tag,
    .b2_west_tag,
    .b2_east_tag,
    .b2_opcode,
    .b2_codeword,
    .b2_compare,
    .b2_syndrome,
    .b2_ages
  );

  // B2
  tag_lookup u_lookup (
    .clk,
    .rst_n                  (bank_rst_n),
    .b2_valid,
    .b2_set,
    .b2_tag,
    .b2_west_tag,
    .b2_east_tag,
    .b2_opcode,
    .b2_codeword,
    .b2_compare,
    .b2_syndrome,
    .b2_ages,
    .tag_buffer_match       (tag_b2_match),
    .tag_buffer_select      (tag_b2_select),
    .tag_buffer_row,
    .tag_buffer_inject_way,
    .tag_buffer_inject_mask,
    .age_buffer_match       (age_b2_match),
    .age_buffer_select      (age_b2_select),
    .age_buffer_ages,
    .b3_valid,
    .b3_set,
    .b3_tag,
    .b3_opcode,
    .b3_hit,
    .b3_hit_way,
    .b3_oldest,
    .b3_line_valid,
    .b3_corrected,
    .b3_bad,
    .b3_codeword,
    .b3_ages
  );

  // B3
  line_update u_line (
    .b3_valid,
    .b3_tag,
    .b3_opcode,
    .b3_hit,
    .b3_hit_way,
    .b3_oldest,
    .b3_line_valid,
    .b3_corrected,
    .b3_bad,
    .b3_codeword,
    .clear,
    .inject_armed,
    .inject_mask,
    .inject_apply,
    .allocate,
    .age_write,
    .target,
    .fill_valid          (tag_fill),
    .fill_macros,
    .fill_row,
    .fill_inject_way,
    .result_hit,
    .result_way,
    .result_state,
    .result_victim_valid,
    .result_victim_way,
    .result_victim_tag,
    .result_victim_state,
    .result_error
  );

  age_update u_age (
    .b3_ages,
    .b3_line_valid,
    .clear,
    .age_write,
    .allocate,
    .target,
    .friendly,
    .new_ages
  );

  bank_result u_result (
    .clk,
    .rst_n               (bank_rst_n),
    .result_valid        (b3_valid),
    .result_hit,
    .result_way,
    .result_state,
    .result_victim_valid,
    .result_victim_way,
    .result_victim_tag,
    .result_victim_state,
    .result_error,
    .rsp_valid,
    .rsp_hit,
    .rsp_way,
    .rsp_state,
    .rsp_victim_valid,
    .rsp_victim_way,
    .rsp_victim_tag,
    .rsp_victim_state,
    .rsp_error
  );

  // Error injection
  error_inject u_inject (
    .clk,
    .rst_n            (bank_rst_n),
    .cfg_inject_valid,
    .cfg_inject_mask,
    .apply            (inject_apply),
    .armed            (inject_armed),
    .mask             (inject_mask),
    .done             (sts_inject_done)
  );

  // Predictor copy, read by the allocating opcodes
  assign predictor_lookup = b0_valid && b0_opcode <= OP_WRITE_BACK;

  predictor_copy u_predictor (
    .clk,
    .rst_n          (bank_rst_n),
    .lookup_valid   (predictor_lookup),
    .lookup_index   (b0_pc),
    .train_in_valid,
    .train_in_index,
    .train_in_up,
    .sweep_active,
    .sweep_row,
    .test_enable,
    .test_valid,
    .test_write,
    .test_addr,
    .test_invert,
    .test_checker,
    .test_clear,
    .friendly,
    .mbist_fail     (predictor_fail)
  );

  // Sampler and history macro
  sampler u_sampler (
    .clk,
    .rst_n         (bank_rst_n),
    .b0_valid,
    .b0_set,
    .b0_tag,
    .b0_pc,
    .b0_opcode,
    .sweep_active,
    .sweep_row,
    .mbist_enable  (test_enable),
    .mbist_valid   (test_valid),
    .mbist_write   (test_write),
    .mbist_invert  (test_invert),
    .mbist_checker (test_checker),
    .mbist_clear   (test_clear),
    .mbist_addr    (test_addr),
    .mbist_fail    (history_fail),
    .train_valid   (train_out_valid),
    .train_index   (train_out_index),
    .train_up      (train_out_up)
  );

endmodule
