// Register ring node: forwards every byte after a fixed delay and executes the frames addressed to it.
module tof_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam int LATENCY = 16;
  localparam logic [3:0] DEADLINE_STEP = 4'd10;  // edge that ends ring cycle k+19

  // INPUT RUNS
  logic       armed;         // low until the first edge after reset
  logic [3:0] run_length;    // valid bytes before the one on ring_in, saturates at 10
  logic       run_eligible;  // the run began after a low that the node counted
  logic       decode;        // byte 8 of a candidate frame is on ring_in
  logic       accept;        // nine bytes and the gap after them have been seen

  // The low sampled at the first edge out of reset is not counted. With the two edges of the
  // reset synchronizer this keeps byte 0 out of the first four edges after ring_rst_n rises.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      run_length <= '0;
      run_eligible <= 1'b0;
    end else begin
      armed <= 1'b1;
      if (!ring_in_valid) begin
        run_length <= '0;
        run_eligible <= armed;
      end else if (run_length != 4'd10) begin
        run_length <= run_length + 4'd1;
      end
    end
  end

  assign decode = ring_in_valid & run_eligible & (run_length == 4'd8);
  assign accept = ~ring_in_valid & run_eligible & (run_length == 4'd9);

  // FRAME STEPS
  logic [3:0] step;        // ring cycles since the accept edge, 0 when no frame is in execution
  logic       deadline;
  logic       frame_byte;  // a byte of an accepted frame moves into line[10]

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      step <= '0;
    else if (accept)
      step <= 4'd1;
    else if (deadline)
      step <= '0;
    else if (step != '0)
      step <= step + 4'd1;
  end

  assign deadline = (step == DEADLINE_STEP);
  assign frame_byte = accept | ((step != '0) & (step <= 4'd8));

  // DELAY LINE
  logic [LATENCY:1][7:0] line;   // line[n] holds the byte sampled n edges ago
  logic [LATENCY:10]     valid;
  logic                  status_update;
  logic                  data_update;
  logic [7:0]            status;
  logic [31:0]           read_word;

  // Hop 0 leaves as 0xFF, which is the same decrement.
  always_ff @(posedge ring_clk) begin
    line[1] <= ring_in_data;
    for (int n = 2; n <= LATENCY; n++)
      line[n] <= line[n-1];
    if (accept)
      line[10] <= line[9] - 8'd1;
    if (status_update)
      line[12] <= status;
    if (data_update)
      line[LATENCY:13] <= read_word;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      valid <= '0;
    else
      valid <= {valid[LATENCY-1:10], frame_byte};
  end

  assign ring_out_data = line[LATENCY];
  assign ring_out_valid = valid[LATENCY];

  // COMMAND AND ADDRESS DECODE
  // In the decode cycle byte j of the frame is in line[8-j].
  logic [15:0] frame_address;
  logic        hop_zero;
  logic        command_write;
  logic        command_read;
  logic        register_address;
  logic        memory_address;
  logic        allowed;
  logic        acknowledge_sync;
  logic        idle;
  logic        claim;

  assign frame_address = {line[6], line[5]};
  assign hop_zero = (line[8] == 8'h00);
  assign command_write = (line[7] == 8'h01);
  assign command_read = (line[7] == 8'h02);
  assign register_address = (frame_address <= 16'h0004);
  assign memory_address = (frame_address[15:11] == 5'b00010);
  assign allowed = (command_read & (register_address | memory_address))
                 | (command_write & (register_address | memory_address) & (frame_address != 16'h0000));
  assign idle = ~request & ~acknowledge_sync;
  assign claim = decode & hop_zero & allowed & idle;

  // HOLDING REGISTERS
  // Loaded one edge before the request rises and only while the handshake is idle, so they
  // are stable whenever the core samples them. They have no reset, so an access already
  // under way in the core completes through a ring reset.
  logic holding_clk;

  tof_clock_gate u_holding_gate (
    .clk        (ring_clk),
    .enable     (claim),
    .test_enable(scan_en),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    request_write <= command_write;
    request_address <= frame_address;
    request_data <= {line[4], line[3], line[2], line[1]};
  end

  // FRAME FLAGS
  logic decoded_execute;
  logic decoded_refused;
  logic decoded_read;
  logic decoded_claim;
  logic execute;
  logic refused;
  logic read;
  logic claimed;
  logic done;
  logic success;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      decoded_execute <= 1'b0;
      decoded_refused <= 1'b0;
      decoded_read <= 1'b0;
      decoded_claim <= 1'b0;
    end else begin
      decoded_execute <= hop_zero;
      decoded_refused <= ~allowed;
      decoded_read <= command_read;
      decoded_claim <= claim;
    end
  end

  // The next frame can be accepted at the deadline edge of this one, so the flags are read
  // and reloaded at the same edge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      execute <= 1'b0;
      refused <= 1'b0;
      read <= 1'b0;
      claimed <= 1'b0;
    end else if (accept) begin
      execute <= decoded_execute;
      refused <= decoded_refused;
      read <= decoded_read;
      claimed <= decoded_claim;
    end
  end

  // HANDSHAKE
  tof_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      if (accept & decoded_claim)
        request <= 1'b1;
      else if (acknowledge_sync | deadline)
        request <= 1'b0;
      if (accept)
        done <= 1'b0;
      else if (request & acknowledge_sync)
        done <= 1'b1;
    end
  end

  // STATUS AND READ DATA
  // response_data is sampled at the deadline edge only. It holds from before the acknowledge
  // until the next read, and the request of that read rises at this edge at the earliest.
  assign success = claimed & (done | acknowledge_sync);
  assign status = refused ? 8'h03 : (success ? 8'h01 : 8'h02);
  assign status_update = deadline & execute;
  assign data_update = status_update & ~refused & read;
  assign read_word = success ? response_data : 32'h0000_0000;

endmodule
