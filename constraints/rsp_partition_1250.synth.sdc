# rsp_partition, 1.25 GHz grade: synthesis only (ps)

# The walker's candidate clear runs through a prefix of the lowest set bit. Mapping by its own
# estimate folds the prefix into a ripple of about 19 AND gates, which misses 800 ps once placed,
# so the clear is asked for in less time here and gets a log-depth form.
set_max_delay 520 -through [get_nets {*.u_walker.pick_col_onehot[*}]
