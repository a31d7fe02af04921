// B2: decode, correct, hit and victim

module tag_lookup
  import llc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  b2_valid,
  input  logic [SET_BITS-1:0]                   b2_set,
  input  logic [TAG_WIDTH-1:0]                  b2_tag,
  input  logic [TAG_WIDTH-1:0]                  b2_west_tag,
  input  logic [TAG_WIDTH-1:0]                  b2_east_tag,
  input  logic [OPCODE_WIDTH-1:0]               b2_opcode,
  input  logic [WAYS-1:0][CODEWORD_WIDTH-1:0]   b2_codeword,
  input  logic [WAYS-1:0][TAG_WIDTH-1:0]        b2_compare,
  input  logic [WAYS-1:0][CHECK_WIDTH-1:0]      b2_syndrome,
  input  logic [WAYS-1:0][AGE_WIDTH-1:0]        b2_ages,
  input  logic                                  tag_buffer_match,
  input  logic                                  tag_buffer_select,
  input  logic [WAYS-1:0][CODEWORD_WIDTH-1:0]   tag_buffer_row,
  input  logic [WAYS-1:0]                       tag_buffer_inject_way,
  input  logic [CHECK_WIDTH-1:0]                tag_buffer_inject_mask,
  input  logic                                  age_buffer_match,
  input  logic                                  age_buffer_select,
  input  logic [WAYS-1:0][AGE_WIDTH-1:0]        age_buffer_ages,
  output logic                                  b3_valid,
  output logic [SET_BITS-1:0]                   b3_set,
  output logic [TAG_WIDTH-1:0]                  b3_tag,
  output logic [OPCODE_WIDTH-1:0]               b3_opcode,
  output logic                                  b3_hit,
  output logic [WAYS-1:0]                       b3_hit_way,
  output logic [WAYS-1:0]                       b3_oldest,
  output logic [WAYS-1:0]                       b3_line_valid,
  output logic [WAYS-1:0]                       b3_corrected,
  output logic [WAYS-1:0]                       b3_bad,
  output logic [WAYS-1:0][CODEWORD_WIDTH-1:0]   b3_codeword,
  output logic [WAYS-1:0][AGE_WIDTH-1:0]        b3_ages
);

  localparam int COLUMNS = 2;
  localparam int COLUMN_WAYS = WAYS / COLUMNS;
  localparam int AGE_LEVELS = 2 ** AGE_WIDTH;

  logic [COLUMNS-1:0][TAG_WIDTH-1:0] column_tag;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] flip;
  logic [WAYS-1:0] single;
  logic [WAYS-1:0] uncorrectable;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] read_fixed;
  logic [WAYS-1:0] read_bad;
  logic [WAYS-1:0] read_line_valid;
  logic [WAYS-1:0] read_match;
  logic mask_single;
  logic mask_double;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] buffer_fixed;
  logic [WAYS-1:0] buffer_bad;
  logic [WAYS-1:0] buffer_corrected;
  logic [WAYS-1:0] buffer_line_valid;
  logic [WAYS-1:0] buffer_match;
  logic [WAYS-1:0][CODEWORD_WIDTH-1:0] fixed;
  logic [WAYS-1:0] corrected;
  logic [WAYS-1:0] bad;
  logic [WAYS-1:0] good;
  logic [WAYS-1:0] line_valid;
  logic [WAYS-1:0] hit_request;
  logic [WAYS-1:0][AGE_WIDTH-1:0] ages;
  logic [WAYS-1:0][AGE_WIDTH-1:0] kept_ages;
  logic [COLUMNS-1:0][COLUMN_WAYS-1:0] column_hit_way;
  logic [COLUMNS-1:0] column_hit;
  logic [COLUMNS-1:0][COLUMN_WAYS-1:0] column_oldest;
  logic [COLUMNS-1:0][AGE_LEVELS-1:0] column_age_reached;
  logic west_older;
  logic hit;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] oldest;

  // Take each tag column's own copy of the tag
  assign column_tag = {b2_east_tag, b2_west_tag};

  // Classify the injected mask; other masks than one or two bits are not defined
  assign mask_single = |tag_buffer_inject_mask && ~|(tag_buffer_inject_mask & (tag_buffer_inject_mask - CHECK_WIDTH'(1)));
  assign mask_double = |tag_buffer_inject_mask && !mask_single;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [STATE_WIDTH-1:0] raw_state;
    logic [STATE_WIDTH:0] raw_illegal;
    logic [STATE_WIDTH:0] raw_empty;
    logic illegal;
    logic empty_state;
    logic [STATE_WIDTH-1:0] buffer_state;

    // Decode the row read in B1
    ecc_decode u_decode (
      .syndrome      (b2_syndrome[way]),
      .flip          (flip[way]),
      .single        (single[way]),
      .uncorrectable (uncorrectable[way])
    );

    assign read_fixed[way] = b2_codeword[way] ^ flip[way];
    assign read_match[way] = ~|(b2_compare[way] ^ flip[way][TAG_WIDTH-1:0]);

    // Classify the state for no flip and for each single state-bit flip, then select by the
    // decode, so that only a small multiplexer follows it.
    assign raw_state = b2_codeword[way][DATA_WIDTH-1:TAG_WIDTH];

    always_comb begin
      raw_illegal[STATE_WIDTH] = raw_state > STATE_M;
      raw_empty[STATE_WIDTH] = raw_state == STATE_I;
      for (int state_bit = 0; state_bit < STATE_WIDTH; state_bit++) begin
        raw_illegal[state_bit] = (raw_state ^ (STATE_WIDTH'(1) << state_bit)) > STATE_M;
        raw_empty[state_bit] = (raw_state ^ (STATE_WIDTH'(1) << state_bit)) == STATE_I;
      end
    end

    always_comb begin
      illegal = raw_illegal[STATE_WIDTH];
      empty_state = raw_empty[STATE_WIDTH];
      for (int state_bit = 0; state_bit < STATE_WIDTH; state_bit++) begin
        if (flip[way][TAG_WIDTH + state_bit]) begin
          illegal = raw_illegal[state_bit];
          empty_state = raw_empty[state_bit];
        end
      end
    end

    assign read_bad[way] = uncorrectable[way] || illegal;
    assign read_line_valid[way] = !read_bad[way] && !empty_state;

    // Classify the buffered row, encoded in B3, whose only error is an injected mask
    assign buffer_state = tag_buffer_row[way][DATA_WIDTH-1:TAG_WIDTH];
    assign buffer_bad[way] = tag_buffer_inject_way[way] && mask_double;
    assign buffer_corrected[way] = tag_buffer_inject_way[way] && mask_single;
    assign buffer_line_valid[way] = !buffer_bad[way] && buffer_state != STATE_I;
    assign buffer_match[way] = tag_buffer_row[way][TAG_WIDTH-1:0] == column_tag[way / COLUMN_WAYS];
    assign buffer_fixed[way] = tag_buffer_row[way] ^ {(buffer_corrected[way] ? tag_buffer_inject_mask : CHECK_WIDTH'(0)), DATA_WIDTH'(0)};
  end

  // Take the buffered row when it is newer than the B1 read. Select late, because the select
  // fans out to every way.
  assign fixed = tag_buffer_select ? buffer_fixed : read_fixed;
  assign corrected = tag_buffer_match ? buffer_corrected : single & ~read_bad;
  assign bad = tag_buffer_match ? buffer_bad : read_bad;
  assign line_valid = tag_buffer_match ? buffer_line_valid : read_line_valid;
  assign hit_request = line_valid & (tag_buffer_match ? buffer_match : read_match);
  assign good = ~bad;

  // Take the buffered ages when they are newer than the B1 read
  assign ages = age_buffer_match ? age_buffer_ages : b2_ages;
  assign kept_ages = age_buffer_select ? age_buffer_ages : b2_ages;

  // Reduce each tag column's six ways on its own. The columns stand on either side of two
  // macros, and a wire between them runs around the macros, so only the column results below
  // cross: whether the column hits, and for each age whether one of its good ways has reached it.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int FIRST = column * COLUMN_WAYS;

    way_priority #(
      .COUNT (COLUMN_WAYS)
    ) u_hit (
      .request (hit_request[FIRST +: COLUMN_WAYS]),
      .grant   (column_hit_way[column])
    );

    assign column_hit[column] = |hit_request[FIRST +: COLUMN_WAYS];

    oldest_select #(
      .COUNT (COLUMN_WAYS)
    ) u_oldest (
      .good   (good[FIRST +: COLUMN_WAYS]),
      .ages   (ages[FIRST +: COLUMN_WAYS]),
      .oldest (column_oldest[column])
    );

    for (genvar level = 0; level < AGE_LEVELS; level++) begin : g_level
      logic [COLUMN_WAYS-1:0] reached;

      for (genvar way = 0; way < COLUMN_WAYS; way++) begin : g_way
        assign reached[way] = ages[FIRST + way] >= AGE_WIDTH'(level);
      end

      assign column_age_reached[column][level] = |(good[FIRST +: COLUMN_WAYS] & reached);
    end
  end

  // Join the columns. The west column holds the lower ways, so it wins a hit and an age tie.
  assign west_older = ~|(column_age_reached[1] & ~column_age_reached[0]);

  assign hit_way = {column_hit_way[1] & {COLUMN_WAYS{!column_hit[0]}}, column_hit_way[0]};
  assign hit = |column_hit;
  assign oldest = {column_oldest[1] & {COLUMN_WAYS{!(column_age_reached[0][0] && west_older)}},
                   column_oldest[0] & {COLUMN_WAYS{west_older}}};

  // Register for B3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    b3_set <= b2_set;
    b3_tag <= b2_tag;
    b3_opcode <= b2_opcode;
    b3_hit <= hit;
    b3_hit_way <= hit_way;
    b3_oldest <= oldest;
    b3_line_valid <= line_valid;
    b3_corrected <= corrected;
    b3_bad <= bad;
    b3_codeword <= fixed;
    b3_ages <= kept_ages;
  end

endmodule
