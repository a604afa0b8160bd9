// Turns a bar hit into its mean time and path length for the queue.
module tof_bar_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,              // ring owns constants port 0 in this cycle
  input  logic [7:0]  speed,
  input  logic        pair_valid,
  input  logic [7:0]  pair_tag,
  input  logic [5:0]  pair_bar,
  input  logic [15:0] pair_time0,
  input  logic [15:0] pair_time1,
  output logic        path_enable,       // constants port 0
  output logic [8:0]  path_address,
  input  logic [31:0] path_word,         // port 0 read data register
  output logic        queue_write,
  output logic [7:0]  queue_tag,
  output logic [5:0]  queue_bar,
  output logic [31:0] queue_data
);

  // TIME DIFFERENCE AND SUM
  logic        difference_valid;
  logic [13:0] difference_key;           // tag, bar
  logic [15:0] difference;
  logic [16:0] time_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else if (!hold) begin
      difference_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      difference_key <= {pair_tag, pair_bar};
      difference     <= pair_time0 - pair_time1;
      time_sum       <= {1'b0, pair_time0} + {1'b0, pair_time1};
    end
  end

  // SCALED DIFFERENCE
  logic signed [23:0] scaled_product;
  logic               scaled_valid;
  logic [13:0]        scaled_key;
  logic signed [17:0] scaled;            // (d * speed) >>> 6
  logic [15:0]        scaled_mean;

  assign scaled_product = $signed(difference) * $signed({1'b0, speed});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (!hold) begin
      scaled_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      scaled_key  <= difference_key;
      scaled      <= scaled_product[23:6];
      scaled_mean <= time_sum[16:1];
    end
  end

  // POSITION ALONG THE BAR
  logic signed [17:0] centred;
  logic [7:0]         clamped;
  logic               position_valid;
  logic [13:0]        position_key;
  logic [7:0]         position;
  logic [15:0]        position_mean;

  assign centred = scaled + 18'sd128;
  assign clamped = centred[17] ? 8'd0 : ((centred[16:8] != 9'd0) ? 8'd255 : centred[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (!hold) begin
      position_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      position_key  <= scaled_key;
      position      <= clamped;
      position_mean <= scaled_mean;
    end
  end

  // PATH TABLE ADDRESS
  assign path_enable  = position_valid;
  assign path_address = {1'b1, position_key[5:0], position[7:6]};

  // PATH TABLE READ
  // A ring access leaves a bubble here while everything upstream waits for the port.
  logic        lookup_valid;
  logic [13:0] lookup_key;
  logic [5:0]  lookup_fraction;
  logic [15:0] lookup_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= position_valid & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    lookup_key      <= position_key;
    lookup_fraction <= position[5:0];
    lookup_mean     <= position_mean;
  end

  logic        knot_valid;
  logic [13:0] knot_key;
  logic [5:0]  knot_fraction;
  logic [15:0] knot_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      knot_valid <= 1'b0;
    end else begin
      knot_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    knot_key      <= lookup_key;
    knot_fraction <= lookup_fraction;
    knot_mean     <= lookup_mean;
  end

  // KNOT SLOPE
  logic        slope_valid;
  logic [13:0] slope_key;
  logic [5:0]  slope_fraction;
  logic [15:0] slope_mean;
  logic [15:0] slope_base;
  logic [16:0] slope;                    // L1 - L0, signed

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= knot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slope_key      <= knot_key;
    slope_fraction <= knot_fraction;
    slope_mean     <= knot_mean;
    slope_base     <= path_word[15:0];
    slope          <= {1'b0, path_word[31:16]} - {1'b0, path_word[15:0]};
  end

  // INTERPOLATION STEP
  logic signed [22:0] step_product;
  logic               step_valid;
  logic [13:0]        step_key;
  logic [15:0]        step_mean;
  logic [15:0]        step_base;
  logic [15:0]        step;              // low bits of ((L1 - L0) * frac) >>> 6

  assign step_product = $signed(slope) * $signed({1'b0, slope_fraction});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= slope_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_key  <= slope_key;
    step_mean <= slope_mean;
    step_base <= slope_base;
    step      <= step_product[21:6];
  end

  // QUEUE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
    end else begin
      queue_write <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_tag  <= step_key[13:6];
    queue_bar  <= step_key[5:0];
    queue_data <= {step_mean, step_base + step};
  end

endmodule
