# Turns the first two-input AND of the netlist into an OR; the equivalence check must fail on it
0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
