// Connects each fit lane to the station queue it reads in this cycle, and back.
module tof_read_schedule
  import puffin_tof_pkg::*;
(
  input  logic [1:0]                  phase,
  input  logic [3:0]                  station_enable,
  input  logic [FIT_LANES-1:0]        lane_read_valid,
  input  logic [FIT_LANES-1:0][7:0]   lane_read_tag,
  input  logic [FIT_LANES-1:0][5:0]   lane_read_bar,
  input  logic [FIT_LANES-1:0]        lane_read_mask,
  output logic [3:0]                  read_valid,
  output logic [3:0][7:0]             read_tag,
  output logic [3:0][5:0]             read_bar,
  output logic [3:0]                  read_enable,
  input  logic [3:0]                  read_present,
  input  logic [3:0][31:0]            read_data,
  output logic [FIT_LANES-1:0]        lane_return_present,
  output logic [FIT_LANES-1:0][31:0]  lane_return_data
);

  // REQUESTS
  // Station s is read by lane (s - t) mod 4 in cycle t.
  always_comb begin
    read_valid  = '0;
    read_tag    = '0;
    read_bar    = '0;
    read_enable = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < FIT_LANES; k++) begin
        if (phase == 2'(s - k)) begin
          read_valid[s]  = lane_read_valid[k];
          read_tag[s]    = lane_read_tag[k];
          read_bar[s]    = lane_read_bar[k];
          read_enable[s] = lane_read_mask[k] & station_enable[s];
        end
      end
    end
  end

  // RETURNS
  // The read of cycle t answers in cycle t+2, so lane k takes station (t + k + 2) mod 4.
  always_comb begin
    for (int k = 0; k < FIT_LANES; k++) begin
      lane_return_present[k] = read_present[2'(phase + 2'(k + 2))];
      lane_return_data[k]    = read_data[2'(phase + 2'(k + 2))];
    end
  end

endmodule
