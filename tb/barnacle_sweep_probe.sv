`timescale 1ns/1ps

// functional writes, taken at the macro's pins as the model takes them
module barnacle_sweep_probe_1024x64;
  import barnacle_hazards_pkg::*;

  int memory;

  initial begin
    memory = sweep_memory_of($sformatf("%m"));
    if (memory >= 0)
      sweep_probes++;
  end

  always @(posedge RM_IHPSG13_1P_1024x64_c2_bm_bist.A_CLK) begin
    if (memory >= 0 && sweep_recording && !RM_IHPSG13_1P_1024x64_c2_bm_bist.A_BIST_EN
        && RM_IHPSG13_1P_1024x64_c2_bm_bist.A_MEN && RM_IHPSG13_1P_1024x64_c2_bm_bist.A_WEN)
      sweep_write(memory, int'(RM_IHPSG13_1P_1024x64_c2_bm_bist.A_ADDR));
  end

  // old contents that a missed write would leave behind
  always @(sweep_scramble) begin
    if (memory >= 0)
      for (int a = 0; a < 1024; a++)
        RM_IHPSG13_1P_1024x64_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
  end
endmodule

module barnacle_sweep_probe_1024x16;
  import barnacle_hazards_pkg::*;

  int memory;

  initial begin
    memory = sweep_memory_of($sformatf("%m"));
    if (memory >= 0)
      sweep_probes++;
  end

  always @(posedge RM_IHPSG13_1P_1024x16_c2_bm_bist.A_CLK) begin
    if (memory >= 0 && sweep_recording && !RM_IHPSG13_1P_1024x16_c2_bm_bist.A_BIST_EN
        && RM_IHPSG13_1P_1024x16_c2_bm_bist.A_MEN && RM_IHPSG13_1P_1024x16_c2_bm_bist.A_WEN)
      sweep_write(memory, int'(RM_IHPSG13_1P_1024x16_c2_bm_bist.A_ADDR));
  end

  always @(sweep_scramble) begin
    if (memory >= 0)
      for (int a = 0; a < 1024; a++)
        RM_IHPSG13_1P_1024x16_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[a] = 16'($urandom);
  end

  // free list walk: next pointers in bits 9:0, from cell 0, the head after the sweep
  always @(sweep_walk) begin
    bit seen[1024];
    int entry;
    if (memory == sweep_link) begin
      foreach (seen[i])
        seen[i] = 0;
      entry = 0;
      walk_distinct = 0;
      walk_repeat = -1;
      for (int step = 0; step < 1024; step++) begin
        if (seen[entry]) begin
          walk_repeat = entry;
          break;
        end
        seen[entry] = 1;
        walk_distinct++;
        entry = int'(RM_IHPSG13_1P_1024x16_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[entry][9:0]);
      end
    end
  end
endmodule

// bound by module name, because the path to a macro instance differs between the rtl and the netlists
bind RM_IHPSG13_1P_1024x64_c2_bm_bist barnacle_sweep_probe_1024x64 u_sweep_probe();
bind RM_IHPSG13_1P_1024x16_c2_bm_bist barnacle_sweep_probe_1024x16 u_sweep_probe();
