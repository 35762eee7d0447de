`timescale 1ns/1ps

package barnacle_hazards_pkg;

  // writes of the initialization sweep as the macros see them: link, descriptor, reassembly
  localparam int sweep_link = 0;
  localparam int sweep_desc = 1;
  localparam int sweep_reas = 2;
  string sweep_names[3] = '{"link", "descriptor", "reassembly"};

  bit sweep_recording = 0;
  int sweep_writes[3][1024];
  int sweep_count[3];
  realtime sweep_first[3];
  realtime sweep_last[3];
  int sweep_probes = 0;
  event sweep_scramble;

  // the free list from cell 0 through the link memory's next pointers, walked by the link macro's probe
  event sweep_walk;
  int walk_distinct = 0;
  int walk_repeat = -1;

  // the macro that a probe sits in, from its path; the routed netlist keeps a slash before the macro
  function automatic int sweep_memory_of(string where);
    string names[3] = '{"u_mem_link", "u_mem_desc", "u_mem_reas"};
    for (int m = 0; m < 3; m++)
      for (int k = 0; k + names[m].len() < where.len(); k++)
        if (where.substr(k, k + names[m].len() - 1) == names[m] && where[k + names[m].len()] inside {".", "/", " "})
          return m;
    return -1;
  endfunction

  function automatic void sweep_clear();
    for (int m = 0; m < 3; m++) begin
      sweep_count[m] = 0;
      for (int a = 0; a < 1024; a++)
        sweep_writes[m][a] = 0;
    end
  endfunction

  function automatic void sweep_write(int memory, int address);
    if (sweep_count[memory] == 0)
      sweep_first[memory] = $realtime;
    sweep_last[memory] = $realtime;
    sweep_count[memory]++;
    sweep_writes[memory][address]++;
  endfunction

endpackage
