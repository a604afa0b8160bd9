// Holds up to two track seeds and hands each to the lowest-numbered free fit lane.
module tof_seed_unit
  import puffin_tof_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_next,
  input  logic [1:0]           phase,
  input  logic [43:0]          seed_data,
  input  logic                 seed_valid,
  output logic                 seed_ready,
  input  logic [FIT_LANES-1:0] lane_free,
  output logic [FIT_LANES-1:0] dispatch,
  output logic [7:0]           dispatch_tag,
  output logic [7:0]           dispatch_id,
  output logic [3:0][5:0]      dispatch_bar,   // in the read order of lane 0
  output logic [3:0]           dispatch_mask   // in the read order of lane 0
);

  // HOLDING REGISTERS
  logic        seed_full;
  logic [43:0] seed_word;
  logic        dispatch_full;
  logic [43:0] dispatch_word;

  logic        accept;
  logic        advance;
  logic        depart;
  logic        seed_full_next;
  logic        dispatch_full_next;

  assign accept             = seed_valid & seed_ready;
  assign depart             = dispatch_full & (|lane_free);
  assign advance            = seed_full & (~dispatch_full | depart);
  assign seed_full_next     = accept | (seed_full & ~advance);
  assign dispatch_full_next = seed_full | (dispatch_full & ~depart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_full     <= 1'b0;
      dispatch_full <= 1'b0;
      seed_ready    <= 1'b0;
    end else begin
      seed_full     <= seed_full_next;
      dispatch_full <= dispatch_full_next;
      seed_ready    <= run_next & ~(seed_full_next & dispatch_full_next);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      seed_word <= seed_data;
    end
    if (advance) begin
      dispatch_word <= seed_word;
    end
  end

  // LANE CHOICE
  always_comb begin
    dispatch = '0;
    for (int k = FIT_LANES - 1; k >= 0; k--) begin
      if (lane_free[k]) begin
        dispatch = FIT_LANES'(depart) << k;
      end
    end
  end

  // READ ORDER
  // Lane 0 reads station phase + 1 first; lane k starts k stations further on.
  logic [3:0][5:0] station_bar;
  logic [3:0]      station_mask;

  assign dispatch_tag  = dispatch_word[7:0];
  assign dispatch_id   = dispatch_word[15:8];
  assign station_mask  = dispatch_word[19:16];
  assign station_bar   = dispatch_word[43:20];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      dispatch_bar[i]  = station_bar[2'(phase + 2'(i + 1))];
      dispatch_mask[i] = station_mask[2'(phase + 2'(i + 1))];
    end
  end

endmodule
