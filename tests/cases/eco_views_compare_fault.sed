# deliberate test bug: the first hold arc of the ECO view becomes a removal arc, which the view compare must report
0,/timing_type : hold_rising;/s//timing_type : removal_rising;/
