# deliberate test bug: one cell of the final DEF turns into a clock gate, which the ECO targets must report
0,/ INVx1_ASAP7_75t_R /s// ICGx1_ASAP7_75t_R /
