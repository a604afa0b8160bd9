// Configuration registers written and read over the register ring.
module tof_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [2:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic [15:0] threshold_low,
  output logic [15:0] threshold_high,
  output logic [31:0] speed,
  output logic [3:0]  station_enable
);

  localparam logic [31:0] IDENTITY = 32'h5054_4F46;  // "PTOF"

  // CLOCK GATES
  // Each register has its own gate, so the gate enable replaces the load mux.
  logic threshold_low_clk;
  logic threshold_high_clk;
  logic speed_clk;
  logic enable_clk;

  tof_clock_gate u_threshold_low_gate (
    .clk        (clk),
    .enable     (write & (address == 3'd1)),
    .test_enable(scan_en),
    .gated_clk  (threshold_low_clk)
  );

  tof_clock_gate u_threshold_high_gate (
    .clk        (clk),
    .enable     (write & (address == 3'd2)),
    .test_enable(scan_en),
    .gated_clk  (threshold_high_clk)
  );

  tof_clock_gate u_speed_gate (
    .clk        (clk),
    .enable     (write & (address == 3'd3)),
    .test_enable(scan_en),
    .gated_clk  (speed_clk)
  );

  tof_clock_gate u_enable_gate (
    .clk        (clk),
    .enable     (write & (address == 3'd4)),
    .test_enable(scan_en),
    .gated_clk  (enable_clk)
  );

  // REGISTERS
  always_ff @(posedge threshold_low_clk or negedge rst_n) begin
    if (!rst_n)
      threshold_low <= 16'h1000;
    else
      threshold_low <= write_data[15:0];
  end

  always_ff @(posedge threshold_high_clk or negedge rst_n) begin
    if (!rst_n)
      threshold_high <= 16'h4000;
    else
      threshold_high <= write_data[15:0];
  end

  always_ff @(posedge speed_clk or negedge rst_n) begin
    if (!rst_n)
      speed <= 32'h4040_4040;
    else
      speed <= write_data;
  end

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n)
      station_enable <= 4'hF;
    else
      station_enable <= write_data[3:0];
  end

  // READ MUX
  always_comb begin
    case (address)
      3'd0:    read_data = IDENTITY;
      3'd1:    read_data = {16'h0000, threshold_low};
      3'd2:    read_data = {16'h0000, threshold_high};
      3'd3:    read_data = speed;
      3'd4:    read_data = {28'h000_0000, station_enable};
      default: read_data = '0;
    endcase
  end

endmodule
