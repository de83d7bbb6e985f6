+incdir+tb/four_state
tb/four_state/ahb_master_model.sv
tb/four_state/sync_port_model.sv
tb/four_state/slice_model.sv
tb/four_state/peer_link_model.sv
tb/four_state/rail_model.sv
