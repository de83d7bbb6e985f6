# Turns the isolation clamp of one peer port bit from an AND into an OR; the equivalence check must fail on it
s/^ AND2x2_ASAP7_75t_\([A-Z]*\) \\u_clamp_port\.g_bit\[3\]\.u_and  (/ OR2x2_ASAP7_75t_\1 \\u_clamp_port.g_bit[3].u_and  (/
