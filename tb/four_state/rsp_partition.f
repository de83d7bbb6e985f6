tb/four_state/slice_model.sv
