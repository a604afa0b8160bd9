// Holds eight crossing slots of bar hits for one station and answers the fit reads.
module tof_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        age_tick,
  input  logic        write_valid,
  input  logic [7:0]  write_tag,
  input  logic [5:0]  write_bar,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_tag,
  input  logic [5:0]  read_bar,
  input  logic        read_enable,
  output logic        read_present,
  output logic [31:0] read_data
);

  // SLOT STATE
  logic [7:0]  slot_owner [8];
  logic        slot_live  [8];
  logic [63:0] slot_valid [8];

  // WRITE ADMISSION
  logic [2:0] write_slot;
  logic [7:0] distance;
  logic       admit;
  logic       claim;

  assign write_slot = write_tag[2:0];
  assign distance   = write_tag - slot_owner[write_slot];
  assign admit      = write_valid & (~slot_live[write_slot] | ~distance[7]);
  assign claim      = ~slot_live[write_slot] | (distance != 8'd0);

  for (genvar s = 0; s < 8; s++) begin : slot
    logic        touch;
    logic        slot_clk;
    logic [7:0]  owner_q;
    logic        live_q;
    logic        aged_q;
    logic [63:0] valid_q;

    assign touch = admit & (write_slot == 3'(s));

    tof_clock_gate u_gate (
      .clk        (clk),
      .enable     (touch),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        owner_q <= 8'd0;
        valid_q <= 64'd0;
      end else begin
        owner_q <= write_tag;
        for (int b = 0; b < 64; b++) begin
          valid_q[b] <= (valid_q[b] & ~claim) | (write_bar == 6'(b));
        end
      end
    end

    // A write wins over a tick in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live_q <= 1'b0;
        aged_q <= 1'b0;
      end else if (touch) begin
        live_q <= 1'b1;
        aged_q <= 1'b0;
      end else if (age_tick) begin
        live_q <= live_q & ~aged_q;
        aged_q <= live_q;
      end
    end

    assign slot_owner[s] = owner_q;
    assign slot_live[s]  = live_q;
    assign slot_valid[s] = valid_q;
  end

  // QUEUE MEMORY
  logic [31:0] entry_data;

  tof_sram_512x32 u_entries (
    .clk        (clk),
    .enable0    (admit),
    .write0     (1'b1),
    .address0   ({write_slot, write_bar}),
    .write_data0(write_data),
    .read_data0 (),
    .enable1    (read_valid),
    .address1   ({read_tag[2:0], read_bar}),
    .read_data1 (entry_data)
  );

  // PRESENT CHECK
  logic [2:0] read_slot;
  logic       stored_present;
  logic       collision;
  logic       present;

  assign read_slot      = read_tag[2:0];
  assign stored_present = slot_live[read_slot] & (slot_owner[read_slot] == read_tag) & slot_valid[read_slot][read_bar];
  assign collision      = admit & (write_slot == read_slot) & (write_bar == read_bar);
  assign present        = read_valid & read_enable & (collision ? (write_tag == read_tag) : stored_present);

  // The macro's read-during-write is never used: a write to the word being read is
  // carried beside the read data and replaces it after the read data register.
  logic        present_access;
  logic        collision_access;
  logic [31:0] collision_access_word;
  logic        present_capture;
  logic        collision_capture;
  logic [31:0] collision_capture_word;
  logic [31:0] entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_access    <= 1'b0;
      collision_access  <= 1'b0;
      present_capture   <= 1'b0;
      collision_capture <= 1'b0;
    end else begin
      present_access    <= present;
      collision_access  <= collision;
      present_capture   <= present_access;
      collision_capture <= collision_access;
    end
  end

  always_ff @(posedge clk) begin
    collision_access_word  <= write_data;
    collision_capture_word <= collision_access_word;
    entry_q                <= entry_data;
  end

  assign read_present = present_capture;
  assign read_data    = collision_capture ? collision_capture_word : entry_q;

endmodule
