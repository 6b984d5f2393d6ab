// ----------------------------------------------------------------------
// wob_tb.f  Testbench sources, after the design's own
// ----------------------------------------------------------------------

tb/ICGx1_ASAP7_75t_R.sv
tb/wob_tb_pkg.sv
tb/wob_tb_root_port.sv
tb/wob_tb_iommu.sv
tb/wob_tb_fabric.sv
tb/wob_tb_register_port.sv
tb/wob_tb_scoreboard.sv
tb/wob_tb_port_checks.sv
tb/wob_tb.sv
