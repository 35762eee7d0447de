`timescale 1ns/1ps

module barnacle_frame_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       check_enable,
  input logic       quiet_expected,
  input logic [7:0] fb_data,
  input logic       fb_sop,
  input logic       fb_eop,
  input logic       fb_err,
  input logic       fb_valid,
  input logic       fb_xoff
);
  import barnacle_tb_pkg::*;
  import barnacle_scoreboard_pkg::*;

  logic [7:0] bytes[$];
  bit in_frame = 0;
  realtime start = 0;
  int xoff_edges = 0;
  longint valid_bytes = 0;
  int error_bytes = 0;

  always @(posedge clk) begin
    if (fb_xoff)
      xoff_edges = xoff_edges + 1;
    else
      xoff_edges = 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (check_enable && fb_valid)
        fail("frame bus: fb_valid while rst_n is low");
      bytes.delete();
      in_frame = 0;
    end
    else if (check_enable && fb_valid) begin
      valid_bytes = valid_bytes + 1;
      if (quiet_expected)
        fail("frame bus: fb_valid while the chip is in reset or initializing");
      if (xoff_edges >= 3)
        fail($sformatf("frame bus: byte sent %0d clk edges after fb_xoff rose", xoff_edges));
      if (xoff_edges > frame_most_edges_after_xoff)
        frame_most_edges_after_xoff = xoff_edges;
      if (fb_err && !fb_eop)
        fail("frame bus: fb_err without fb_eop");
      if (fb_sop) begin
        if (in_frame) begin
          scoreboard.cut_cells++;
          if (!scoreboard.cut_allowed)
            fail($sformatf("frame bus: fb_sop after %0d bytes of a frame", bytes.size()));
        end
        bytes.delete();
        in_frame = 1;
        start = $realtime;
      end
      if (fb_err) begin
        error_bytes = error_bytes + 1;
        if (fb_data != 8'd0)
          fail($sformatf("frame bus: abort byte carries %02x", fb_data));
        scoreboard.frame_out(bytes, 1'b1, start);
        bytes.delete();
        in_frame = 0;
      end
      else if (!in_frame)
        fail($sformatf("frame bus: byte %02x without fb_sop at the start of a frame", fb_data));
      else begin
        bytes.push_back(fb_data);
        if (fb_eop) begin
          scoreboard.frame_out(bytes, 1'b0, start);
          bytes.delete();
          in_frame = 0;
        end
      end
    end
  end

endmodule
