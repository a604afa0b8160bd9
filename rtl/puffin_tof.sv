// Time-of-flight trigger core: station front ends, queues, fit engine, register ring and event bus.
module puffin_tof
  import puffin_tof_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [31:0]  hit0_data,
  input  logic         hit0_valid,
  output logic         hit0_ready,
  input  logic [31:0]  hit1_data,
  input  logic         hit1_valid,
  output logic         hit1_ready,
  input  logic [31:0]  hit2_data,
  input  logic         hit2_valid,
  output logic         hit2_ready,
  input  logic [31:0]  hit3_data,
  input  logic         hit3_valid,
  output logic         hit3_ready,
  input  logic [63:0]  seed_data,
  input  logic         seed_valid,
  output logic         seed_ready,
  output logic [31:0]  trg_data,
  output logic         trg_valid,
  input  logic [127:0] evi_data,
  input  logic [7:0]   evi_side,
  output logic [127:0] evo_data,
  output logic [7:0]   evo_side,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  tof_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  tof_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_core_rst_n)
  );

  // TIME BASE
  logic       run_next;
  logic [1:0] phase;
  logic       age_tick;
  logic       pending_tick;

  tof_timebase u_timebase (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_next    (run_next),
    .run         (),
    .phase       (phase),
    .age_tick    (age_tick),
    .pending_tick(pending_tick)
  );

  // HIT LANES
  logic [STATIONS-1:0][31:0] hit_data;
  logic [STATIONS-1:0]       hit_valid;
  logic [STATIONS-1:0]       hit_ready;

  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];

  // CONFIGURATION
  logic        config_write;
  logic [2:0]  config_address;
  logic [31:0] config_write_data;
  logic [31:0] config_read_data;
  logic [15:0] threshold_low;
  logic [15:0] threshold_high;
  logic [31:0] speed;
  logic [3:0]  station_enable;

  tof_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write         (config_write),
    .address       (config_address),
    .write_data    (config_write_data),
    .read_data     (config_read_data),
    .threshold_low (threshold_low),
    .threshold_high(threshold_high),
    .speed         (speed),
    .station_enable(station_enable)
  );

  // REGISTER RING
  logic                      request;
  logic                      request_write;
  logic [15:0]               request_address;
  logic [31:0]               request_data;
  logic                      acknowledge;
  logic [31:0]               response_data;
  logic [STATIONS-1:0]       ring_access_next;
  logic [STATIONS-1:0]       ring_access;
  logic                      ring_write;
  logic [8:0]                ring_address;
  logic [31:0]               ring_write_data;
  logic [STATIONS-1:0][31:0] ring_read_data;

  tof_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data)
  );

  tof_ring_port u_ring_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_write_data(config_write_data),
    .config_read_data (config_read_data),
    .ring_access_next (ring_access_next),
    .ring_access      (ring_access),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .ring_read_data   (ring_read_data)
  );

  // STATIONS
  logic [STATIONS-1:0]       queue_write;
  logic [STATIONS-1:0][7:0]  queue_tag;
  logic [STATIONS-1:0][5:0]  queue_bar;
  logic [STATIONS-1:0][31:0] queue_data;

  for (genvar s = 0; s < STATIONS; s++) begin : station
    tof_station u_station (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .run_next        (run_next),
      .pending_tick    (pending_tick),
      .speed           (speed[8*s +: 8]),
      .hit_data        (hit_data[s]),
      .hit_valid       (hit_valid[s]),
      .hit_ready       (hit_ready[s]),
      .ring_access_next(ring_access_next[s]),
      .ring_access     (ring_access[s]),
      .ring_write      (ring_write),
      .ring_address    (ring_address),
      .ring_write_data (ring_write_data),
      .ring_read_data  (ring_read_data[s]),
      .queue_write     (queue_write[s]),
      .queue_tag       (queue_tag[s]),
      .queue_bar       (queue_bar[s]),
      .queue_data      (queue_data[s])
    );
  end

  // QUEUES
  logic [STATIONS-1:0]       read_valid;
  logic [STATIONS-1:0][7:0]  read_tag;
  logic [STATIONS-1:0][5:0]  read_bar;
  logic [STATIONS-1:0]       read_enable;
  logic [STATIONS-1:0]       read_present;
  logic [STATIONS-1:0][31:0] read_data;

  for (genvar s = 0; s < STATIONS; s++) begin : queue
    tof_queue u_queue (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .age_tick    (age_tick),
      .write_valid (queue_write[s]),
      .write_tag   (queue_tag[s]),
      .write_bar   (queue_bar[s]),
      .write_data  (queue_data[s]),
      .read_valid  (read_valid[s]),
      .read_tag    (read_tag[s]),
      .read_bar    (read_bar[s]),
      .read_enable (read_enable[s]),
      .read_present(read_present[s]),
      .read_data   (read_data[s])
    );
  end

  // FIT ENGINE
  tof_fit u_fit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run_next      (run_next),
    .phase         (phase),
    .threshold_low (threshold_low),
    .threshold_high(threshold_high),
    .station_enable(station_enable),
    .seed_data     (seed_data),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .read_valid    (read_valid),
    .read_tag      (read_tag),
    .read_bar      (read_bar),
    .read_enable   (read_enable),
    .read_present  (read_present),
    .read_data     (read_data),
    .trigger_data  (trg_data),
    .trigger_valid (trg_valid)
  );

  // EVENT BUS
  tof_event_bus u_event_bus (
    .clk    (clk),
    .bus_in ({evi_side, evi_data}),
    .bus_out({evo_side, evo_data})
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
