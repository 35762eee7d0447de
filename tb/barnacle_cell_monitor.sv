`timescale 1ns/1ps

module barnacle_cell_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       check_enable,
  input logic       quiet_expected,
  input logic [7:0] cb_data,
  input logic       cb_soc,
  input logic       cb_valid,
  input logic       cb_parity,
  input logic       cb_xoff
);
  import barnacle_tb_pkg::*;
  import barnacle_scoreboard_pkg::*;

  logic [7:0] bytes[53];
  int count = 0;
  realtime start = 0;
  int xoff_edges = 0;
  int reset_edges = 0;
  longint valid_bytes = 0;

  always @(posedge clk) begin
    if (cb_xoff)
      xoff_edges = xoff_edges + 1;
    else
      xoff_edges = 0;
    if (!rst_n)
      reset_edges = 0;
    else if (reset_edges < 100)
      reset_edges = reset_edges + 1;
  end

  // sampled in the middle of the clk period
  always @(negedge clk) begin
    if (!rst_n) begin
      if (check_enable && cb_valid)
        fail("cell bus: cb_valid while rst_n is low");
      count = 0;
    end
    else if (check_enable) begin
      if (reset_edges >= 4 && !quiet_expected && cb_parity !== odd_parity(cb_data)) begin
        if (cell_parity_errors == 0)
          fail($sformatf("cell bus: cb_parity %b for cb_data %02x", cb_parity, cb_data));
        cell_parity_errors++;
      end
      if (cb_valid) begin
        valid_bytes = valid_bytes + 1;
        if (quiet_expected)
          fail("cell bus: cb_valid while the chip is in reset or initializing");
        if (xoff_edges >= 3)
          fail($sformatf("cell bus: byte sent %0d clk edges after cb_xoff rose", xoff_edges));
        if (xoff_edges > cell_most_edges_after_xoff)
          cell_most_edges_after_xoff = xoff_edges;
        if (cb_soc) begin
          if (count != 0) begin
            scoreboard.cut_cells++;
            if (!scoreboard.cut_allowed)
              fail($sformatf("cell bus: cb_soc after %0d bytes of a cell", count));
          end
          count = 0;
          start = $realtime;
        end
        if (!cb_soc && count == 0)
          fail($sformatf("cell bus: byte %02x without cb_soc at the start of a cell", cb_data));
        else begin
          bytes[count] = cb_data;
          count = count + 1;
          if (count == 53) begin
            scoreboard.cell_out(bytes, start);
            count = 0;
          end
        end
      end
    end
  end

endmodule
