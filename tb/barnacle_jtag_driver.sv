`timescale 1ns/1ps

module barnacle_jtag_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);
  import barnacle_tb_pkg::*;

  int steps;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // tms and tdi change with the falling edge, tdo is sampled just before the rising edge
  initial begin
    forever begin
      @(jtag_start);
      if (jtag_request == jtag_kind_hold)
        tms = jtag_request_tms;
      else if (jtag_request == jtag_kind_step) begin
        tms = jtag_request_tms;
        #(jtag_half_period);
        tck = 1'b1;
        #(jtag_half_period);
        tck = 1'b0;
      end
      else begin
        jtag_request_out = 128'd0;
        // run-test/idle to shift: tms 1 1 0 0 for the instruction register, 1 0 0 for data
        steps = jtag_request == jtag_kind_shift_ir ? 4 : 3;
        for (int k = 0; k < steps; k++) begin
          tms = k == 0 || (k == 1 && jtag_request == jtag_kind_shift_ir);
          #(jtag_half_period);
          tck = 1'b1;
          #(jtag_half_period);
          tck = 1'b0;
        end
        for (int i = 0; i < jtag_request_length; i++) begin
          tms = i == jtag_request_length - 1;
          tdi = jtag_request_in[i];
          #(jtag_half_period);
          jtag_request_out[i] = tdo;
          tck = 1'b1;
          #(jtag_half_period);
          tck = 1'b0;
        end
        // exit1 to update, then run-test/idle
        tms = 1'b1;
        #(jtag_half_period);
        tck = 1'b1;
        #(jtag_half_period);
        tck = 1'b0;
        jtag_last_update_time = $realtime;
        tms = 1'b0;
        #(jtag_half_period);
        tck = 1'b1;
        #(jtag_half_period);
        tck = 1'b0;
      end
      jtag_request = jtag_kind_none;
      ->jtag_done;
    end
  end

endmodule
