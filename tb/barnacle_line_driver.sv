`timescale 1ns/1ps

module barnacle_line_driver (
  input  logic       rx_clk,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_parity
);
  import barnacle_tb_pkg::*;

  // oc-12 payload rate: one byte slot in every 27 carries overhead
  int slot = 0;

  logic [10:0] entry;

  initial begin
    rx_data = 8'd0;
    rx_valid = 1'b0;
    rx_parity = 1'b1;
  end

  always @(posedge rx_clk) begin
    line_last_edge_time = $realtime;
    slot = slot + 1;
    if (line_gap_every > 0 && slot % line_gap_every == 0) begin
      rx_valid <= 1'b0;
      rx_data <= 8'($urandom);
      rx_parity <= 1'($urandom);
    end
    else if (line_queue.size() > 0) begin
      entry = line_queue.pop_front();
      rx_valid <= entry[9];
      rx_parity <= entry[8];
      rx_data <= entry[7:0];
      if (entry[9]) begin
        line_bytes_sent = line_bytes_sent + 1;
        line_last_byte_time = $realtime;
        if (line_timing_first) begin
          line_first_byte_time = $realtime;
          line_timing_first = 0;
        end
      end
      if (entry[10]) begin
        line_cells_sent = line_cells_sent + 1;
      end
    end
    else begin
      rx_valid <= 1'b0;
      rx_data <= 8'($urandom);
      rx_parity <= 1'($urandom);
    end
  end

endmodule
