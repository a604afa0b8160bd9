// Divides 4096 times the numerator by the denominator, two quotient bits per stage.
module tof_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        solve_valid,
  input  logic [34:0] numerator,      // two's complement
  input  logic [33:0] denominator,
  input  logic [35:0] denominator3,
  input  logic        nofit,
  input  logic [3:0]  solve_used,
  input  logic [7:0]  solve_id,
  output logic        divide_valid,
  output logic [15:0] quotient,
  output logic        divide_nofit,
  output logic        negative,
  output logic        overflow,       // numerator at least 16 times the denominator, when not negative
  output logic [3:0]  divide_used,
  output logic [7:0]  divide_id
);

  localparam int STAGES = 8;

  // The quotient has 16 bits only when the numerator is below 16 times the denominator.
  // Stage 1 then starts from numerator / 16, which is below the denominator, and brings
  // in numerator bits 3:2; stage 2 brings in bits 1:0 and the later stages zeros.
  for (genvar j = 1; j <= STAGES; j++) begin : stage
    logic        source_valid;
    logic        source_nofit;
    logic        source_negative;
    logic        source_overflow;
    logic [3:0]  source_used;
    logic [7:0]  source_id;
    logic [33:0] source_divisor;
    logic [35:0] source_divisor3;
    logic [35:0] partial;

    if (j == 1) begin : head
      assign source_valid    = solve_valid;
      assign source_nofit    = nofit;
      assign source_negative = numerator[34];
      assign source_overflow = {4'd0, numerator[33:4]} >= denominator;
      assign source_used     = solve_used;
      assign source_id       = solve_id;
      assign source_divisor  = denominator;
      assign source_divisor3 = denominator3;
      assign partial         = {4'd0, numerator[33:2]};
    end else begin : tail
      assign source_valid    = stage[j-1].valid;
      assign source_nofit    = stage[j-1].nofit_q;
      assign source_negative = stage[j-1].negative_q;
      assign source_overflow = stage[j-1].overflow_q;
      assign source_used     = stage[j-1].used_q;
      assign source_id       = stage[j-1].id_q;
      assign source_divisor  = stage[j-1].middle.divisor_q;
      assign source_divisor3 = stage[j-1].middle.divisor3_q;
      if (j == 2) begin : second
        assign partial = {stage[j-1].middle.remainder_q, stage[1].first_digit.low_q};
      end else begin : later
        assign partial = {stage[j-1].middle.remainder_q, 2'd0};
      end
    end

    // DIGIT
    logic [36:0] minus1;
    logic [36:0] minus2;
    logic [36:0] minus3;
    logic [1:0]  digit;

    assign minus1 = {1'd0, partial} - {3'd0, source_divisor};
    assign minus2 = {1'd0, partial} - {2'd0, source_divisor, 1'd0};
    assign minus3 = {1'd0, partial} - {1'd0, source_divisor3};
    assign digit  = ~minus3[36] ? 2'd3 : ~minus2[36] ? 2'd2 : {1'd0, ~minus1[36]};

    // STAGE REGISTERS
    logic           stage_clk;
    logic           valid;
    logic           nofit_q;
    logic           negative_q;
    logic           overflow_q;
    logic [3:0]     used_q;
    logic [7:0]     id_q;
    logic [2*j-1:0] quotient_q;

    tof_clock_gate u_gate (
      .clk        (clk),
      .enable     (source_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= source_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      nofit_q    <= source_nofit;
      negative_q <= source_negative;
      overflow_q <= source_overflow;
      used_q     <= source_used;
      id_q       <= source_id;
    end

    if (j == 1) begin : first_digit
      logic [1:0] low_q;

      always_ff @(posedge stage_clk) begin
        quotient_q <= digit;
        low_q      <= numerator[1:0];
      end
    end else begin : next_digit
      always_ff @(posedge stage_clk) begin
        quotient_q <= {stage[j-1].quotient_q, digit};
      end
    end

    if (j < STAGES) begin : middle
      logic [33:0] remainder_q;
      logic [33:0] divisor_q;
      logic [35:0] divisor3_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= ~minus3[36] ? minus3[33:0] : ~minus2[36] ? minus2[33:0] : ~minus1[36] ? minus1[33:0] : partial[33:0];
        divisor_q   <= source_divisor;
        divisor3_q  <= source_divisor3;
      end
    end
  end

  assign divide_valid = stage[STAGES].valid;
  assign quotient     = stage[STAGES].quotient_q;
  assign divide_nofit = stage[STAGES].nofit_q;
  assign negative     = stage[STAGES].negative_q;
  assign overflow     = stage[STAGES].overflow_q;
  assign divide_used  = stage[STAGES].used_q;
  assign divide_id    = stage[STAGES].id_q;

endmodule
