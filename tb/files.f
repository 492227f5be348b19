tb/mld_ref_pkg.sv
tb/mld_stimulus_pkg.sv
tb/tb_mld.sv
