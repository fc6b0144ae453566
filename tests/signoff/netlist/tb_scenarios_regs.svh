// Netlist stand-in for the register scenarios, which force and wait on unit nets that synthesis flattens away
task automatic run_extra_scenario(input string name, output bit found);
  found = 1'b0;
endtask
