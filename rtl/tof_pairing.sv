// Pairs the two ends of each bar within a crossing.
module tof_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        age_tick,
  input  logic        end_valid,
  input  logic [7:0]  end_tag,
  input  logic [5:0]  end_bar,
  input  logic        end_side,
  input  logic [15:0] end_time,
  output logic        pair_valid,
  output logic [7:0]  pair_tag,
  output logic [5:0]  pair_bar,
  output logic [15:0] pair_time0,
  output logic [15:0] pair_time1
);

  // PENDING TABLE
  logic        entry_valid [64];
  logic [7:0]  entry_tag   [64];
  logic        entry_side  [64];
  logic [15:0] entry_time  [64];

  logic        take;
  logic        match;
  logic [15:0] partner_time;

  assign take         = end_valid & ~hold;
  assign match        = entry_valid[end_bar] & (entry_side[end_bar] != end_side) & (entry_tag[end_bar] == end_tag);
  assign partner_time = entry_time[end_bar];

  for (genvar i = 0; i < 64; i++) begin : entry
    logic        select;
    logic        entry_clk;
    logic        valid_q;
    logic        aged_q;
    logic [7:0]  tag_q;
    logic        side_q;
    logic [15:0] time_q;

    assign select = take & (end_bar == 6'(i));

    tof_clock_gate u_gate (
      .clk        (clk),
      .enable     (select),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q  <= end_tag;
      side_q <= end_side;
      time_q <= end_time;
    end

    // The end taken wins over a tick in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        aged_q  <= 1'b0;
      end else if (select) begin
        valid_q <= ~match;
        aged_q  <= 1'b0;
      end else if (age_tick) begin
        valid_q <= valid_q & ~aged_q;
        aged_q  <= valid_q;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_tag[i]   = tag_q;
    assign entry_side[i]  = side_q;
    assign entry_time[i]  = time_q;
  end

  // BAR HIT CANDIDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (!hold) begin
      pair_valid <= end_valid & match;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      pair_tag   <= end_tag;
      pair_bar   <= end_bar;
      pair_time0 <= end_side ? partner_time : end_time;
      pair_time1 <= end_side ? end_time : partner_time;
    end
  end

endmodule
