# Puts an inverter in front of the scan input of the first flop that ends its instance on SI, so
# that one chain carries its pattern inverted from that flop on; the scan shift simulation must fail
0,/^    \.SI(\([^ )]*\)));$/s//    .SI(sims_fault_inverted));\n INVx1_ASAP7_75t_R sims_fault_inverter (.A(\1),\n    .Y(sims_fault_inverted));/
