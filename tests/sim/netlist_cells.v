// yosys' ECP5 cell models without its DP16KD stub, which netlist_dp16kd.sv replaces
`include "common_sim.vh"
`include "ccu2c_sim.vh"
