// Core side of the register ring handshake: executes one register or constants access per request.
module tof_ring_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             config_write,
  output logic [2:0]       config_address,
  output logic [31:0]      config_write_data,
  input  logic [31:0]      config_read_data,
  output logic [3:0]       ring_access_next,
  output logic [3:0]       ring_access,
  output logic             ring_write,
  output logic [8:0]       ring_address,
  output logic [31:0]      ring_write_data,
  input  logic [3:0][31:0] ring_read_data
);

  // REQUEST DETECTION
  // The synchronizer has no reset, so the detector leaves reset comparing against the real
  // request level. Leaving reset in the request-seen state keeps a request that was already
  // high from being executed.
  logic request_sync;
  logic request_seen;
  logic start;

  tof_sync u_request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (request),
    .data_out(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_seen <= 1'b1;
    else
      request_seen <= request_sync;
  end

  assign start = request_sync & ~request_seen;

  // ACCESS CAPTURE
  // The ring holds address and data from before the request rose until the acknowledge.
  logic        capture_clk;
  logic        access_memory;
  logic [1:0]  access_station;
  logic [8:0]  access_word;
  logic        access_write;
  logic [31:0] access_data;

  tof_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_memory <= request_address[12];
    access_station <= request_address[10:9];
    access_word <= request_address[8:0];
    access_write <= request_write;
    access_data <= request_data;
  end

  assign config_address = access_word[2:0];
  assign config_write_data = access_data;
  assign ring_address = access_word;
  assign ring_write = access_write;
  assign ring_write_data = access_data;

  // ACCESS STEPS
  // step[n] is high in cycle n+1 after the start cycle. The constants port is used in
  // step[1], its word is in the station's read data register in step[3], and the
  // acknowledge rises one cycle after the read data has been loaded.
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      config_write <= 1'b0;
      ring_access_next <= '0;
    end else begin
      step <= {step[3:0], start};
      config_write <= start & ~request_address[12] & request_write;
      for (int s = 0; s < 4; s++)
        ring_access_next[s] <= start & request_address[12] & (request_address[10:9] == s[1:0]);
    end
  end

  // ring_access selects the write enable, chip select and address of constants port 0, so it
  // has no asynchronous clear. A reset that asserts inside the access cycle lets the write
  // finish at the closing edge. ring_access_next is cleared, so the reset stops the next one.
  always_ff @(posedge clk) begin
    ring_access <= ring_access_next;
  end

  // READ DATA
  logic        response_clk;
  logic [31:0] read_word;

  assign read_word = access_memory ? ring_read_data[access_station] : config_read_data;

  tof_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (step[3] & ~access_write),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_word;
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync & (acknowledge | step[4]);
  end

endmodule
