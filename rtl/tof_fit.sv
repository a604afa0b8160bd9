// Fits time against path length for every track seed and emits its trigger word.
module tof_fit
  import puffin_tof_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              run_next,
  input  logic [1:0]        phase,
  input  logic [15:0]       threshold_low,
  input  logic [15:0]       threshold_high,
  input  logic [3:0]        station_enable,
  input  logic [63:0]       seed_data,
  input  logic              seed_valid,
  output logic              seed_ready,
  output logic [3:0]        read_valid,
  output logic [3:0][7:0]   read_tag,
  output logic [3:0][5:0]   read_bar,
  output logic [3:0]        read_enable,
  input  logic [3:0]        read_present,
  input  logic [3:0][31:0]  read_data,
  output logic [31:0]       trigger_data,
  output logic              trigger_valid
);

  // SEEDS
  logic [FIT_LANES-1:0] lane_free;
  logic [FIT_LANES-1:0] dispatch;
  logic [7:0]           dispatch_tag;
  logic [7:0]           dispatch_id;
  logic [3:0][5:0]      dispatch_bar;
  logic [3:0]           dispatch_mask;

  // Seed bits 63:44 are not used.
  tof_seed_unit u_seed_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .run_next     (run_next),
    .phase        (phase),
    .seed_data    (seed_data[43:0]),
    .seed_valid   (seed_valid),
    .seed_ready   (seed_ready),
    .lane_free    (lane_free),
    .dispatch     (dispatch),
    .dispatch_tag (dispatch_tag),
    .dispatch_id  (dispatch_id),
    .dispatch_bar (dispatch_bar),
    .dispatch_mask(dispatch_mask)
  );

  // LANES
  logic [FIT_LANES-1:0]        lane_read_valid;
  logic [FIT_LANES-1:0][7:0]   lane_read_tag;
  logic [FIT_LANES-1:0][5:0]   lane_read_bar;
  logic [FIT_LANES-1:0]        lane_read_mask;
  logic [FIT_LANES-1:0]        lane_return_present;
  logic [FIT_LANES-1:0][31:0]  lane_return_data;
  logic [FIT_LANES-1:0]        lane_finish;
  logic [FIT_LANES-1:0][2:0]   lane_count;
  logic [FIT_LANES-1:0][3:0]   lane_used;
  logic [FIT_LANES-1:0][7:0]   lane_id;
  logic [FIT_LANES-1:0][17:0]  lane_sum_l;
  logic [FIT_LANES-1:0][17:0]  lane_sum_t;
  logic [FIT_LANES-1:0][33:0]  lane_sum_ll;
  logic [FIT_LANES-1:0][33:0]  lane_sum_lt;

  for (genvar k = 0; k < FIT_LANES; k++) begin : lane
    tof_fit_lane #(
      .LANE(k)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .phase         (phase),
      .dispatch      (dispatch[k]),
      .dispatch_tag  (dispatch_tag),
      .dispatch_id   (dispatch_id),
      .dispatch_bar  (dispatch_bar),
      .dispatch_mask (dispatch_mask),
      .free          (lane_free[k]),
      .read_valid    (lane_read_valid[k]),
      .read_tag      (lane_read_tag[k]),
      .read_bar      (lane_read_bar[k]),
      .read_mask     (lane_read_mask[k]),
      .return_present(lane_return_present[k]),
      .return_data   (lane_return_data[k]),
      .finish        (lane_finish[k]),
      .finish_count  (lane_count[k]),
      .finish_used   (lane_used[k]),
      .finish_id     (lane_id[k]),
      .finish_sum_l  (lane_sum_l[k]),
      .finish_sum_t  (lane_sum_t[k]),
      .finish_sum_ll (lane_sum_ll[k]),
      .finish_sum_lt (lane_sum_lt[k])
    );
  end

  // READ SCHEDULE
  tof_read_schedule u_read_schedule (
    .phase              (phase),
    .station_enable     (station_enable),
    .lane_read_valid    (lane_read_valid),
    .lane_read_tag      (lane_read_tag),
    .lane_read_bar      (lane_read_bar),
    .lane_read_mask     (lane_read_mask),
    .read_valid         (read_valid),
    .read_tag           (read_tag),
    .read_bar           (read_bar),
    .read_enable        (read_enable),
    .read_present       (read_present),
    .read_data          (read_data),
    .lane_return_present(lane_return_present),
    .lane_return_data   (lane_return_data)
  );

  // SOLVER
  logic        solve_valid;
  logic [34:0] numerator;
  logic [33:0] denominator;
  logic [35:0] denominator3;
  logic        nofit;
  logic [3:0]  solve_used;
  logic [7:0]  solve_id;

  tof_solver u_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane_finish (lane_finish),
    .lane_count  (lane_count),
    .lane_used   (lane_used),
    .lane_id     (lane_id),
    .lane_sum_l  (lane_sum_l),
    .lane_sum_t  (lane_sum_t),
    .lane_sum_ll (lane_sum_ll),
    .lane_sum_lt (lane_sum_lt),
    .solve_valid (solve_valid),
    .numerator   (numerator),
    .denominator (denominator),
    .denominator3(denominator3),
    .nofit       (nofit),
    .solve_used  (solve_used),
    .solve_id    (solve_id)
  );

  // DIVIDER
  logic        divide_valid;
  logic [15:0] quotient;
  logic        divide_nofit;
  logic        negative;
  logic        overflow;
  logic [3:0]  divide_used;
  logic [7:0]  divide_id;

  tof_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .solve_valid (solve_valid),
    .numerator   (numerator),
    .denominator (denominator),
    .denominator3(denominator3),
    .nofit       (nofit),
    .solve_used  (solve_used),
    .solve_id    (solve_id),
    .divide_valid(divide_valid),
    .quotient    (quotient),
    .divide_nofit(divide_nofit),
    .negative    (negative),
    .overflow    (overflow),
    .divide_used (divide_used),
    .divide_id   (divide_id)
  );

  // THRESHOLD
  tof_threshold u_threshold (
    .clk           (clk),
    .rst_n         (rst_n),
    .threshold_low (threshold_low),
    .threshold_high(threshold_high),
    .divide_valid  (divide_valid),
    .quotient      (quotient),
    .nofit         (divide_nofit),
    .negative      (negative),
    .overflow      (overflow),
    .used          (divide_used),
    .id            (divide_id),
    .trigger_data  (trigger_data),
    .trigger_valid (trigger_valid)
  );

endmodule
