`timescale 1ns/1ps

module xcheck_tb;

  // PORTS

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [31:0]  hit_data = '0;
  logic         hit_valid = 1'b0;
  logic [63:0]  seed_data = '0;
  logic         seed_valid = 1'b0;
  logic [127:0] evi_data = '0;
  logic [7:0]   evi_side = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  wire  [3:0]   hit_ready;
  wire          seed_ready;
  wire  [31:0]  trg_data;
  wire          trg_valid;
  wire  [127:0] evo_data;
  wire  [7:0]   evo_side;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [7:0]   scan_out;

  puffin_tof dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit0_data      (hit_data),
    .hit0_valid     (hit_valid),
    .hit0_ready     (hit_ready[0]),
    .hit1_data      (hit_data),
    .hit1_valid     (hit_valid),
    .hit1_ready     (hit_ready[1]),
    .hit2_data      (hit_data),
    .hit2_valid     (hit_valid),
    .hit2_ready     (hit_ready[2]),
    .hit3_data      (hit_data),
    .hit3_valid     (hit_valid),
    .hit3_ready     (hit_ready[3]),
    .seed_data      (seed_data),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .trg_data       (trg_data),
    .trg_valid      (trg_valid),
    .evi_data       (evi_data),
    .evi_side       (evi_side),
    .evo_data       (evo_data),
    .evo_side       (evo_side),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam int CYCLES = 400;
  localparam int SETTLE = 12;         // clk cycles from the release of rst_n to seed_ready high

  int failures = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int cycle = 0;
  int release_cycle = -1;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;

  task automatic fail(string reason);
    failures++;
    if (failures <= 20)
      $display("XCHECK FAIL %s (clk cycle %0d, %0t)", reason, cycle, $realtime);
  endtask

  // CLOCKS

  always #6.2375 clk = ~clk;

  initial begin
    #37.1;
    forever #50 ring_clk = ~ring_clk;
  end

  // RESETS
  // Both fall once the clocks run, so that every register sees the falling edge, and rise in the
  // middle of a cycle of their own clock.

  initial begin
    #30;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    core_armed = 1'b1;
    ring_armed = 1'b1;
    @(posedge clk);
    repeat (9) @(posedge clk);
    #6;
    rst_n = 1'b1;
    release_cycle = cycle;
    @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #45;
    ring_rst_n = 1'b1;
  end

  // CORE OUTPUTS, in the middle of each clk cycle

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      if ((^{hit_ready, seed_ready, trg_valid}) === 1'bx)
        fail($sformatf("hit_ready %b seed_ready %b trg_valid %b", hit_ready, seed_ready, trg_valid));
      if (trg_valid !== 1'b1 && trg_data !== 32'h0)
        fail($sformatf("trg_data %h while trg_valid is %b", trg_data, trg_valid));
      if (trg_valid === 1'b1)
        fail($sformatf("trigger word %h with no seed offered", trg_data));
      if (!rst_n && (hit_ready !== 4'h0 || seed_ready !== 1'b0))
        fail($sformatf("hit_ready %b seed_ready %b in reset", hit_ready, seed_ready));
      if (rst_n && release_cycle >= 0 && cycle > release_cycle + SETTLE
          && (hit_ready !== 4'hF || seed_ready !== 1'b1))
        fail($sformatf("hit_ready %b seed_ready %b after the reset with no traffic", hit_ready, seed_ready));
    end
  end

  // RING OUTPUT, in the middle of each ring cycle

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checked++;
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b with no ring bytes sent", ring_out_valid));
    end
  end

  // END

  initial begin
    #(CYCLES * 12.475);
    if (core_checked < CYCLES - 20 || ring_checked < CYCLES / 8 - 4)
      fail($sformatf("only %0d clk and %0d ring cycles checked", core_checked, ring_checked));
    $display("xcheck: %0d clk cycles and %0d ring cycles checked, %0d failures", core_checked, ring_checked,
             failures);
    if (failures == 0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
