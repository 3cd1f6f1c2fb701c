tb/hbp_tb_settings.sv
tb/hbp_tb_reference.sv
tb/hbp_tb_scoreboard.sv
tb/hbp_tb_axi_master.sv
tb/hbp_tb_controller.sv
tb/hbp_tb_queue_manager.sv
tb/hbp_tb_cache_bound.sv
tb/hbp_tb_read_wait.sv
tb/hbp_tb.sv
