# Partition power grid: rails on M1 and M2, straps on M5 and M6, pins on M6 over the whole area

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $pin_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The M1 and M2 rails are 18 nm wide, about 35 ohm/um together, so a clock buffer halfway between
# two straps lost more on its rail than in the rest of the grid. M5 straps every 2.7 um halve that
# length (0.88% of drop at a register-file clock buffer with 5.4 um, 0.45% with 2.7 um).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
# Each one draws about 11 mA at the workload's activity, ten times a column of logic its size. With
# only the core straps, two M5 straps fed it and the first sign-off run read 1.44% of drop at its
# rails. Straps every 1.08 um over each one share that current among many more vias.
define_pdn_grid -name rams -macro -cells $macro_cell -halo $macro_halo
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
