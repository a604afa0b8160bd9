// Forms the numerator, the denominator and its multiples for each finished track.
module tof_solver
  import puffin_tof_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [FIT_LANES-1:0]       lane_finish,
  input  logic [FIT_LANES-1:0][2:0]  lane_count,
  input  logic [FIT_LANES-1:0][3:0]  lane_used,
  input  logic [FIT_LANES-1:0][7:0]  lane_id,
  input  logic [FIT_LANES-1:0][17:0] lane_sum_l,
  input  logic [FIT_LANES-1:0][17:0] lane_sum_t,
  input  logic [FIT_LANES-1:0][33:0] lane_sum_ll,
  input  logic [FIT_LANES-1:0][33:0] lane_sum_lt,
  output logic                       solve_valid,
  output logic [34:0]                numerator,     // two's complement
  output logic [33:0]                denominator,
  output logic [35:0]                denominator3,  // three times the denominator
  output logic                       nofit,
  output logic [3:0]                 solve_used,
  output logic [7:0]                 solve_id
);

  // TREE SIZES
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Folded square: x[i]*x[j] for i < j at weight i+j+1, x[i] at weight 2i.
  // Returns i*width+j for the bit in the given column and row, or -1.
  function automatic int square_pick(int width, int column, int row);
    int found;
    found = 0;
    for (int i = 0; i < width; i++) begin
      for (int j = i; j < width; j++) begin
        if ((i == j ? 2 * i : i + j + 1) == column) begin
          if (found == row) begin
            return i * width + j;
          end
          found++;
        end
      end
    end
    return -1;
  endfunction

  function automatic int square_height(int width);
    int height;
    height = 0;
    for (int column = 0; column < 2 * width; column++) begin
      while (square_pick(width, column, height) >= 0) begin
        height++;
      end
    end
    return height;
  endfunction

  // With at most four stations, num = sum over pairs of (Li - Lj)(ti - tj) and
  // den = sum over pairs of (Li - Lj)**2, so |num| and den stay below 4 * 65535**2 < 2**34.
  // num is therefore formed modulo 2**35 and den modulo 2**34.
  // Each product is negated in its tree: inverted rows plus their count as one more row.
  localparam int MIXED_PARTIALS  = 18;
  localparam int MIXED_ROWS      = MIXED_PARTIALS + 1;
  localparam int MIXED_LEVELS    = tree_levels(MIXED_ROWS);
  localparam int SQUARE_PARTIALS = square_height(18);
  localparam int SQUARE_ROWS     = SQUARE_PARTIALS + 1;
  localparam int SQUARE_LEVELS   = tree_levels(SQUARE_ROWS);

  // CONSTANT CARRY BITS
  // A few bits of each tree's last carry word are the same for every input: the partial
  // rows' constant bits carry them through the adders. Synthesis turns a register whose
  // next state is constant into that constant, so the carry registers hold only the
  // other bits, and the RTL and the netlist have the same registers.
  // Returns {known, value}, bit by bit, for the carry word that leaves the mixed tree
  // (35 bits) or the square tree (34 bits, bit 34 known as 0).
  function automatic logic [69:0] carry_constants(bit square_tree);
    logic [34:0] known [SQUARE_ROWS + MIXED_ROWS];
    logic [34:0] value [SQUARE_ROWS + MIXED_ROWS];
    logic [34:0] next_known [SQUARE_ROWS + MIXED_ROWS];
    logic [34:0] next_value [SQUARE_ROWS + MIXED_ROWS];
    logic [34:0] row_known;
    logic [34:0] row_value;
    logic [34:0] sum_known;
    logic [34:0] sum_value;
    logic [34:0] carry_known;
    logic [34:0] carry_value;
    int width;
    int rows;
    int levels;
    int previous;
    int groups;
    int ones;
    int zeros;
    width  = square_tree ? 34 : 35;
    rows   = square_tree ? SQUARE_ROWS : MIXED_ROWS;
    levels = square_tree ? SQUARE_LEVELS : MIXED_LEVELS;
    // partial rows: the inverted products are 1 outside their bits; the last row is their count
    for (int r = 0; r < rows - 1; r++) begin
      for (int c = 0; c < 35; c++) begin
        if (c >= width) begin
          row_known[c] = 1'b1;
          row_value[c] = 1'b0;
        end else begin
          row_known[c] = square_tree ? (square_pick(18, c, r) < 0) : (c < r || c > r + 17);
          row_value[c] = 1'b1;
        end
      end
      known[r] = row_known;
      value[r] = row_value;
    end
    known[rows-1] = '1;
    value[rows-1] = 35'(rows - 1);
    // each level's full adders: a sum bit is known when its three inputs are, a carry bit
    // when two of them are known and equal
    for (int level = 1; level <= levels; level++) begin
      previous = rows_after(rows, level - 1);
      groups   = previous / 3;
      for (int g = 0; g < groups; g++) begin
        sum_known   = known[3*g] & known[3*g+1] & known[3*g+2];
        sum_value   = value[3*g] ^ value[3*g+1] ^ value[3*g+2];
        carry_known = '1;
        carry_value = '0;
        for (int c = 0; c + 1 < width; c++) begin
          ones  = 0;
          zeros = 0;
          for (int k = 0; k < 3; k++) begin
            row_known = known[3*g+k];
            row_value = value[3*g+k];
            if (row_known[c]) begin
              if (row_value[c]) ones++;
              else zeros++;
            end
          end
          carry_known[c+1] = (ones >= 2) || (zeros >= 2);
          carry_value[c+1] = ones >= 2;
        end
        next_known[2*g]   = sum_known;
        next_value[2*g]   = sum_value;
        next_known[2*g+1] = carry_known;
        next_value[2*g+1] = carry_value;
      end
      for (int r = 3 * groups; r < previous; r++) begin
        next_known[r-groups] = known[r];
        next_value[r-groups] = value[r];
      end
      for (int r = 0; r < rows_after(rows, level); r++) begin
        known[r] = next_known[r];
        value[r] = next_value[r];
      end
    end
    return {known[1], value[1] & known[1]};
  endfunction

  localparam logic [69:0] LT_CARRY_CONSTANTS = carry_constants(1'b0);
  localparam logic [69:0] LL_CARRY_CONSTANTS = carry_constants(1'b1);
  localparam logic [34:0] LT_CARRY_KNOWN     = LT_CARRY_CONSTANTS[69:35];
  localparam logic [34:0] LT_CARRY_VALUE     = LT_CARRY_CONSTANTS[34:0];
  localparam logic [33:0] LL_CARRY_KNOWN     = LL_CARRY_CONSTANTS[68:35];
  localparam logic [33:0] LL_CARRY_VALUE     = LL_CARRY_CONSTANTS[33:0];

  // TRACK REGISTER
  logic        track_clk;
  logic        track_valid;
  logic [2:0]  track_count;
  logic [3:0]  track_used;
  logic [7:0]  track_id;
  logic [17:0] track_sum_l;
  logic [17:0] track_sum_t;
  logic [33:0] track_sum_ll;
  logic [33:0] track_sum_lt;

  tof_clock_gate u_track_gate (
    .clk        (clk),
    .enable     (|lane_finish),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  // Lane 0 is the default, because two lanes never finish in one cycle.
  always_ff @(posedge track_clk) begin
    track_count  <= lane_count[0];
    track_used   <= lane_used[0];
    track_id     <= lane_id[0];
    track_sum_l  <= lane_sum_l[0];
    track_sum_t  <= lane_sum_t[0];
    track_sum_ll <= lane_sum_ll[0];
    track_sum_lt <= lane_sum_lt[0];
    for (int k = 1; k < FIT_LANES; k++) begin
      if (lane_finish[k]) begin
        track_count  <= lane_count[k];
        track_used   <= lane_used[k];
        track_id     <= lane_id[k];
        track_sum_l  <= lane_sum_l[k];
        track_sum_t  <= lane_sum_t[k];
        track_sum_ll <= lane_sum_ll[k];
        track_sum_lt <= lane_sum_lt[k];
      end
    end
  end

  // PRODUCTS
  // minus SL*ST
  for (genvar level = 0; level <= MIXED_LEVELS; level++) begin : mixed
    localparam int COUNT = rows_after(MIXED_ROWS, level);
    logic [34:0] word [COUNT];
    if (level == 0) begin : partial
      for (genvar r = 0; r < MIXED_PARTIALS; r++) begin : row
        assign word[r] = ~(35'(track_sum_l & {18{track_sum_t[r]}}) << r);
      end
      assign word[MIXED_PARTIALS] = 35'(MIXED_PARTIALS);
    end else begin : reduce
      localparam int PREVIOUS = rows_after(MIXED_ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [34:0] x;
        logic [34:0] y;
        logic [34:0] z;
        assign x           = mixed[level-1].word[3*g];
        assign y           = mixed[level-1].word[3*g+1];
        assign z           = mixed[level-1].word[3*g+2];
        assign word[2*g]   = x ^ y ^ z;
        assign word[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign word[r-GROUPS] = mixed[level-1].word[r];
      end
    end
  end

  // minus SL*SL
  for (genvar level = 0; level <= SQUARE_LEVELS; level++) begin : square
    localparam int COUNT = rows_after(SQUARE_ROWS, level);
    logic [33:0] word [COUNT];
    if (level == 0) begin : partial
      for (genvar r = 0; r < SQUARE_PARTIALS; r++) begin : row
        for (genvar c = 0; c < 34; c++) begin : column
          localparam int PICK = square_pick(18, c, r);
          if (PICK < 0) begin : zero
            assign word[r][c] = 1'b1;
          end else begin : pair
            assign word[r][c] = ~(track_sum_l[PICK/18] & track_sum_l[PICK%18]);
          end
        end
      end
      assign word[SQUARE_PARTIALS] = 34'(SQUARE_PARTIALS);
    end else begin : reduce
      localparam int PREVIOUS = rows_after(SQUARE_ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [33:0] x;
        logic [33:0] y;
        logic [33:0] z;
        assign x           = square[level-1].word[3*g];
        assign y           = square[level-1].word[3*g+1];
        assign z           = square[level-1].word[3*g+2];
        assign word[2*g]   = x ^ y ^ z;
        assign word[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign word[r-GROUPS] = square[level-1].word[r];
      end
    end
  end

  // n*SLT and n*SLL; n is at most 4, so bit 2 excludes the other two.
  logic [34:0] count_lt;
  logic [33:0] count_ll;

  assign count_lt = track_count[2] ? {track_sum_lt[32:0], 2'd0} : ({1'd0, track_sum_lt & {34{track_count[0]}}} + {track_sum_lt & {34{track_count[1]}}, 1'd0});
  assign count_ll = track_count[2] ? {track_sum_ll[31:0], 2'd0} : ((track_sum_ll & {34{track_count[0]}}) + {track_sum_ll[32:0] & {33{track_count[1]}}, 1'd0});

  logic        product_clk;
  logic        product_valid;
  logic [3:0]  product_used;
  logic [7:0]  product_id;
  logic [34:0] product_lt;
  logic [33:0] product_ll;
  logic [34:0] minus_lt_sum;
  logic [34:0] minus_lt_carry;
  logic [33:0] minus_ll_sum;
  logic [33:0] minus_ll_carry;

  tof_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (track_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_used   <= track_used;
    product_id     <= track_id;
    product_lt     <= count_lt;
    product_ll     <= count_ll;
    minus_lt_sum   <= mixed[MIXED_LEVELS].word[0];
    minus_ll_sum   <= square[SQUARE_LEVELS].word[0];
  end

  // carry registers for the bits that are not constant (CONSTANT CARRY BITS)
  for (genvar c = 0; c < 35; c++) begin : lt_carry
    if (LT_CARRY_KNOWN[c]) begin : fixed
      assign minus_lt_carry[c] = LT_CARRY_VALUE[c];
    end else begin : stored
      always_ff @(posedge product_clk) begin
        minus_lt_carry[c] <= mixed[MIXED_LEVELS].word[1][c];
      end
    end
  end

  for (genvar c = 0; c < 34; c++) begin : ll_carry
    if (LL_CARRY_KNOWN[c]) begin : fixed
      assign minus_ll_carry[c] = LL_CARRY_VALUE[c];
    end else begin : stored
      always_ff @(posedge product_clk) begin
        minus_ll_carry[c] <= square[SQUARE_LEVELS].word[1][c];
      end
    end
  end

  // DIFFERENCES
  logic [34:0] num_sum;
  logic [34:0] num_carry;
  logic [33:0] den_sum;
  logic [33:0] den_carry;

  assign num_sum   = product_lt ^ minus_lt_sum ^ minus_lt_carry;
  assign num_carry = ((product_lt & minus_lt_sum) | (product_lt & minus_lt_carry) | (minus_lt_sum & minus_lt_carry)) << 1;
  assign den_sum   = product_ll ^ minus_ll_sum ^ minus_ll_carry;
  assign den_carry = ((product_ll & minus_ll_sum) | (product_ll & minus_ll_carry) | (minus_ll_sum & minus_ll_carry)) << 1;

  logic        difference_clk;
  logic        difference_valid;
  logic [3:0]  difference_used;
  logic [7:0]  difference_id;
  logic [34:0] difference_num;
  logic [33:0] difference_den;

  tof_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_used <= product_used;
    difference_id   <= product_id;
    difference_num  <= num_sum + num_carry;
    difference_den  <= den_sum + den_carry;
  end

  // MULTIPLES
  // With fewer than two stations the denominator is zero as well, so zero alone marks nofit.
  logic multiple_clk;

  tof_clock_gate u_multiple_gate (
    .clk        (clk),
    .enable     (difference_valid),
    .test_enable(scan_en),
    .gated_clk  (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    solve_used   <= difference_used;
    solve_id     <= difference_id;
    numerator    <= difference_num;
    denominator  <= difference_den;
    denominator3 <= {2'd0, difference_den} + {1'd0, difference_den, 1'd0};
    nofit        <= difference_den == 34'd0;
  end

  // STAGE VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid      <= 1'b0;
      product_valid    <= 1'b0;
      difference_valid <= 1'b0;
      solve_valid      <= 1'b0;
    end else begin
      track_valid      <= |lane_finish;
      product_valid    <= track_valid;
      difference_valid <= product_valid;
      solve_valid      <= difference_valid;
    end
  end

endmodule
