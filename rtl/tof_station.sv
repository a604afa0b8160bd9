// Calibrates, pairs and builds the bar hits of one station.
module tof_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_next,
  input  logic        pending_tick,
  input  logic [7:0]  speed,
  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic        ring_access_next,
  input  logic        ring_access,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [31:0] ring_write_data,
  output logic [31:0] ring_read_data,
  output logic        queue_write,
  output logic [7:0]  queue_tag,
  output logic [5:0]  queue_bar,
  output logic [31:0] queue_data
);

  // HIT READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= run_next & ~ring_access_next;
    end
  end

  // CONSTANTS MEMORY
  logic        channel_enable;
  logic [8:0]  channel_address;
  logic [31:0] channel_data;
  logic        path_enable;
  logic [8:0]  path_address;
  logic [31:0] port0_data;

  // The ring takes port 0 whenever it asks, and the bar builder waits upstream.
  tof_sram_512x32 u_constants (
    .clk        (clk),
    .enable0    (ring_access | path_enable),
    .write0     (ring_access & ring_write),
    .address0   (ring_access ? ring_address : path_address),
    .write_data0(ring_write_data),
    .read_data0 (port0_data),
    .enable1    (channel_enable),
    .address1   (channel_address),
    .read_data1 (channel_data)
  );

  // Port 0 read data register, shared by ring reads and path-table reads
  always_ff @(posedge clk) begin
    ring_read_data <= port0_data;
  end

  // CALIBRATION
  logic        end_valid;
  logic [7:0]  end_tag;
  logic [5:0]  end_bar;
  logic        end_side;
  logic [15:0] end_time;

  tof_calibration u_calibration (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (ring_access),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .hit_valid      (hit_valid),
    .ring_write     (ring_write),
    .ring_address   (ring_address),
    .ring_write_data(ring_write_data),
    .channel_enable (channel_enable),
    .channel_address(channel_address),
    .channel_data   (channel_data),
    .end_valid      (end_valid),
    .end_tag        (end_tag),
    .end_bar        (end_bar),
    .end_side       (end_side),
    .end_time       (end_time)
  );

  // PAIRING
  logic        pair_valid;
  logic [7:0]  pair_tag;
  logic [5:0]  pair_bar;
  logic [15:0] pair_time0;
  logic [15:0] pair_time1;

  tof_pairing u_pairing (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hold      (ring_access),
    .age_tick  (pending_tick),
    .end_valid (end_valid),
    .end_tag   (end_tag),
    .end_bar   (end_bar),
    .end_side  (end_side),
    .end_time  (end_time),
    .pair_valid(pair_valid),
    .pair_tag  (pair_tag),
    .pair_bar  (pair_bar),
    .pair_time0(pair_time0),
    .pair_time1(pair_time1)
  );

  // BAR BUILDER
  tof_bar_builder u_bar_builder (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (ring_access),
    .speed       (speed),
    .pair_valid  (pair_valid),
    .pair_tag    (pair_tag),
    .pair_bar    (pair_bar),
    .pair_time0  (pair_time0),
    .pair_time1  (pair_time1),
    .path_enable (path_enable),
    .path_address(path_address),
    .path_word   (ring_read_data),
    .queue_write (queue_write),
    .queue_tag   (queue_tag),
    .queue_bar   (queue_bar),
    .queue_data  (queue_data)
  );

endmodule
