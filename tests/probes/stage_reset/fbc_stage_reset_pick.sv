// =============================================================================
// fbc_stage_reset_pick.sv  Engine choice of the stage_last reset mutant
// =============================================================================

// The engine has no index port or parameter, so the mutated copy asks this
// package with its own instance path. +stage_reset_engine=N picks engine N
// (7 unless given), and +stage_reset_engine=all picks every engine.
package fbc_stage_reset_pick;

  function automatic int engine_of(input string path);
    string mark;
    int    value;
    mark = "engine[";
    for (int i = path.len() - mark.len(); i >= 0; i--) begin
      if (path.substr(i, i + mark.len() - 1) == mark) begin
        value = 0;
        for (int j = i + mark.len(); j < path.len() && path[j] != "]"; j++) begin
          value = 10 * value + (path[j] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic bit chosen(input string path);
    string choice;
    if (!$value$plusargs("stage_reset_engine=%s", choice)) begin
      choice = "7";
    end
    if (choice == "all") begin
      return 1'b1;
    end
    return engine_of(path) == choice.atoi();
  endfunction

endpackage
