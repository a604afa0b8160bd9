// Applies the channel time offset and walk correction to each end hit.
module tof_calibration (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,              // ring owns constants port 0 in this cycle
  input  logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [31:0] ring_write_data,
  output logic        channel_enable,    // constants port 1
  output logic [8:0]  channel_address,
  input  logic [31:0] channel_data,
  output logic        end_valid,
  output logic [7:0]  end_tag,
  output logic [5:0]  end_bar,
  output logic        end_side,
  output logic [15:0] end_time
);

  // INPUT REGISTER
  logic        input_valid;
  logic [31:0] input_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (!hold) begin
      input_valid <= hit_valid & hit_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      input_word <= hit_data;
    end
  end

  // CHANNEL WORD READ
  logic        read_valid;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!hold) begin
      read_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      read_word <= input_word;
    end
  end

  // While the pipeline holds, the hit in the read stage is shown to port 1 again, so the
  // word it lost at the held capture is read once more.
  logic [8:0] input_channel;
  logic [8:0] read_channel;

  assign input_channel   = {2'b00, input_word[17], input_word[23:18]};
  assign read_channel    = {2'b00, read_word[17], read_word[23:18]};
  assign channel_enable  = hold ? read_valid : input_valid;
  assign channel_address = hold ? read_channel : input_channel;

  // RING WRITE BYPASS
  logic        collision;
  logic        collision_access;
  logic [23:0] collision_access_word;
  logic        collision_capture;
  logic [23:0] collision_capture_word;

  assign collision = hold & ring_write & channel_enable & (ring_address == channel_address);

  // The access stage follows the macro's own input registers, so it loads in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_access <= 1'b0;
    end else begin
      collision_access <= collision;
    end
  end

  always_ff @(posedge clk) begin
    collision_access_word <= ring_write_data[23:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_capture <= 1'b0;
    end else if (!hold) begin
      collision_capture <= collision_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      collision_capture_word <= collision_access_word;
    end
  end

  // READ DATA REGISTER
  logic        capture_valid;
  logic [31:0] capture_word;
  logic [23:0] channel_q;                // offset and walk only

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (!hold) begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      capture_word <= read_word;
      channel_q    <= channel_data[23:0];
    end
  end

  // OFFSET AND WALK PRODUCT
  logic [23:0] channel_word;
  logic [15:0] offset;
  logic [7:0]  walk;
  logic [4:0]  tot_remainder;            // 31 - tot
  logic [12:0] walk_product;
  logic [15:0] offset_sum;

  assign channel_word  = collision_capture ? collision_capture_word : channel_q;
  assign offset        = channel_word[15:0];
  assign walk          = channel_word[23:16];
  assign tot_remainder = ~capture_word[16:12];
  assign walk_product  = walk * tot_remainder;
  assign offset_sum    = {4'd0, capture_word[11:0]} + offset;

  logic        walk_valid;
  logic [14:0] walk_key;                 // tag, bar, end
  logic [15:0] walk_offset_sum;
  logic [8:0]  walk_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (!hold) begin
      walk_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      walk_key        <= capture_word[31:17];
      walk_offset_sum <= offset_sum;
      walk_term       <= walk_product[12:4];
    end
  end

  // CORRECTED TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (!hold) begin
      end_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      end_tag  <= walk_key[14:7];
      end_bar  <= walk_key[6:1];
      end_side <= walk_key[0];
      end_time <= walk_offset_sum - {7'd0, walk_term};
    end
  end

endmodule
