// Reads the four stations of one track and accumulates its least-squares sums.
module tof_fit_lane #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      phase,
  input  logic            dispatch,
  input  logic [7:0]      dispatch_tag,
  input  logic [7:0]      dispatch_id,
  input  logic [3:0][5:0] dispatch_bar,    // in the read order of lane 0
  input  logic [3:0]      dispatch_mask,
  output logic            free,
  output logic            read_valid,
  output logic [7:0]      read_tag,
  output logic [5:0]      read_bar,
  output logic            read_mask,
  input  logic            return_present,  // station read two cycles ago
  input  logic [31:0]     return_data,
  output logic            finish,
  output logic [2:0]      finish_count,
  output logic [3:0]      finish_used,
  output logic [7:0]      finish_id,
  output logic [17:0]     finish_sum_l,
  output logic [17:0]     finish_sum_t,
  output logic [33:0]     finish_sum_ll,
  output logic [33:0]     finish_sum_lt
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

  localparam int MIXED_ROWS    = 16;
  localparam int MIXED_LEVELS  = tree_levels(MIXED_ROWS);
  localparam int SQUARE_ROWS   = square_height(16);
  localparam int SQUARE_LEVELS = tree_levels(SQUARE_ROWS);

  // READ SEQUENCE
  logic       reading;
  logic [1:0] read_count;
  logic       last_read;

  assign last_read = read_count == 2'd3;
  assign free      = ~reading | last_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_count <= 2'd0;
    end else begin
      reading    <= dispatch | (reading & ~last_read);
      read_count <= read_count + {1'b0, reading};
    end
  end

  // TRACK
  logic [3:0][5:0] bar_order;
  logic [3:0]      mask_order;
  logic [7:0]      tag;
  logic [7:0]      id_read;
  logic [7:0]      id_track;

  // The last entry is used only in the cycle after a dispatch, so it loads in every cycle.
  // The id moves on at the fourth read and again at the first sum update, because the
  // next track of the lane is dispatched before this one's sums are complete.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      bar_order[i]  <= dispatch ? dispatch_bar[(i + LANE) % 4] : bar_order[i + 1];
      mask_order[i] <= dispatch ? dispatch_mask[(i + LANE) % 4] : mask_order[i + 1];
    end
    bar_order[3]  <= dispatch_bar[(3 + LANE) % 4];
    mask_order[3] <= dispatch_mask[(3 + LANE) % 4];
    if (dispatch) begin
      tag     <= dispatch_tag;
      id_read <= dispatch_id;
    end
    if (last_read) begin
      id_track <= id_read;
    end
  end

  assign read_valid = reading;
  assign read_tag   = tag;
  assign read_bar   = bar_order[0];
  assign read_mask  = mask_order[0];

  // PIPELINE VALID
  logic [4:0] stage_valid;  // bit i: the read of cycle t is in cycle t+i+1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], reading};
    end
  end

  // TRANSPORT
  logic        taken;
  logic        transport_present;
  logic [15:0] transport_l;
  logic [15:0] transport_t;

  assign taken = stage_valid[1] & return_present;

  // An absent station enters as zeros, so the products and sums need no mask.
  always_ff @(posedge clk) begin
    transport_present <= taken;
    transport_l       <= taken ? return_data[15:0] : 16'd0;
    transport_t       <= taken ? return_data[31:16] : 16'd0;
  end

  // PRODUCTS, FIRST STAGE
  for (genvar level = 0; level <= MIXED_LEVELS; level++) begin : mixed
    localparam int COUNT = rows_after(MIXED_ROWS, level);
    logic [31:0] word [COUNT];
    if (level == 0) begin : partial
      for (genvar r = 0; r < COUNT; r++) begin : row
        assign word[r] = {16'd0, transport_l & {16{transport_t[r]}}} << r;
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_after(MIXED_ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;
        assign x               = mixed[level-1].word[3*g];
        assign y               = mixed[level-1].word[3*g+1];
        assign z               = mixed[level-1].word[3*g+2];
        assign word[2*g]       = x ^ y ^ z;
        assign word[2*g+1]     = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign word[r-GROUPS] = mixed[level-1].word[r];
      end
    end
  end

  for (genvar level = 0; level <= SQUARE_LEVELS; level++) begin : square
    localparam int COUNT = rows_after(SQUARE_ROWS, level);
    logic [31:0] word [COUNT];
    if (level == 0) begin : partial
      for (genvar r = 0; r < COUNT; r++) begin : row
        for (genvar c = 0; c < 32; c++) begin : column
          localparam int PICK = square_pick(16, c, r);
          if (PICK < 0) begin : zero
            assign word[r][c] = 1'b0;
          end else begin : pair
            assign word[r][c] = transport_l[PICK/16] & transport_l[PICK%16];
          end
        end
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_after(SQUARE_ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;
        assign x               = square[level-1].word[3*g];
        assign y               = square[level-1].word[3*g+1];
        assign z               = square[level-1].word[3*g+2];
        assign word[2*g]       = x ^ y ^ z;
        assign word[2*g+1]     = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign word[r-GROUPS] = square[level-1].word[r];
      end
    end
  end

  logic        partial_present;
  logic [15:0] partial_l;
  logic [15:0] partial_t;
  logic [31:0] lt_sum;
  logic [31:0] lt_carry;
  logic [31:0] ll_sum;
  logic [31:0] ll_carry;

  always_ff @(posedge clk) begin
    partial_present <= transport_present;
    partial_l       <= transport_l;
    partial_t       <= transport_t;
    lt_sum          <= mixed[MIXED_LEVELS].word[0];
    lt_carry        <= mixed[MIXED_LEVELS].word[1];
    ll_sum          <= square[SQUARE_LEVELS].word[0];
    ll_carry        <= square[SQUARE_LEVELS].word[1];
  end

  // PRODUCTS, SECOND STAGE
  logic        product_present;
  logic [15:0] product_l;
  logic [15:0] product_t;
  logic [31:0] product_lt;
  logic [31:0] product_ll;

  always_ff @(posedge clk) begin
    product_present <= partial_present;
    product_l       <= partial_l;
    product_t       <= partial_t;
    product_lt      <= lt_sum + lt_carry;
    product_ll      <= ll_sum + ll_carry;
  end

  // SUMS
  logic        sum_clk;
  logic [1:0]  update_count;
  logic        first_update;
  logic [1:0]  station;
  logic [2:0]  count;
  logic [3:0]  used;
  logic [7:0]  id_sum;
  logic [17:0] sum_l;
  logic [17:0] sum_t;
  logic [33:0] sum_ll;
  logic [33:0] sum_lt;

  tof_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= 2'd0;
    end else if (stage_valid[4]) begin
      update_count <= update_count + 2'd1;
    end
  end

  assign first_update = update_count == 2'd0;
  assign station      = 2'(phase + 2'(LANE + 3));

  assign finish        = stage_valid[4] & (update_count == 2'd3);
  assign finish_id     = id_sum;
  assign finish_count  = (first_update ? 3'd0 : count) + {2'd0, product_present};
  assign finish_used   = (first_update ? 4'd0 : used) | (4'(product_present) << station);
  assign finish_sum_l  = (first_update ? 18'd0 : sum_l) + {2'd0, product_l};
  assign finish_sum_t  = (first_update ? 18'd0 : sum_t) + {2'd0, product_t};
  assign finish_sum_ll = (first_update ? 34'd0 : sum_ll) + {2'd0, product_ll};
  assign finish_sum_lt = (first_update ? 34'd0 : sum_lt) + {2'd0, product_lt};

  always_ff @(posedge sum_clk) begin
    count  <= finish_count;
    used   <= finish_used;
    sum_l  <= finish_sum_l;
    sum_t  <= finish_sum_t;
    sum_ll <= finish_sum_ll;
    sum_lt <= finish_sum_lt;
    if (first_update) begin
      id_sum <= id_track;
    end
  end

endmodule
