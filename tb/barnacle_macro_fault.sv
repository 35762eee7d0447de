`timescale 1ns/1ps

module barnacle_fault_1024x64;
  import barnacle_tb_pkg::*;

  string where;
  bit forced = 0;

  initial
    where = $sformatf("%m");

  always @(fault_changed) begin
    if (fault_wanted(where)) begin
      force RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[37] = fault_value;
      forced = 1;
      fault_planted++;
      note($sformatf("A_DOUT[37] of %s held at %b", where, fault_value));
    end
    else if (forced) begin
      release RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[37];
      forced = 0;
    end
  end
endmodule

module barnacle_fault_1024x16;
  import barnacle_tb_pkg::*;

  string where;
  bit forced = 0;

  initial
    where = $sformatf("%m");

  always @(fault_changed) begin
    if (fault_wanted(where)) begin
      force RM_IHPSG13_1P_1024x16_c2_bm_bist.A_DOUT[13] = fault_value;
      forced = 1;
      fault_planted++;
      note($sformatf("A_DOUT[13] of %s held at %b", where, fault_value));
    end
    else if (forced) begin
      release RM_IHPSG13_1P_1024x16_c2_bm_bist.A_DOUT[13];
      forced = 0;
    end
  end
endmodule

module barnacle_fault_512x64;
  import barnacle_tb_pkg::*;

  string where;
  bit forced = 0;

  initial
    where = $sformatf("%m");

  always @(fault_changed) begin
    if (fault_wanted(where)) begin
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[50] = fault_value;
      forced = 1;
      fault_planted++;
      note($sformatf("A_DOUT[50] of %s held at %b", where, fault_value));
    end
    else if (forced) begin
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[50];
      forced = 0;
    end
  end
endmodule

// bound by module name, because the path to a macro instance differs between the rtl and the flattened netlists
bind RM_IHPSG13_1P_1024x64_c2_bm_bist barnacle_fault_1024x64 u_fault();
bind RM_IHPSG13_1P_1024x16_c2_bm_bist barnacle_fault_1024x16 u_fault();
bind RM_IHPSG13_1P_512x64_c2_bm_bist barnacle_fault_512x64 u_fault();
