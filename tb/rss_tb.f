model/rss_ref_pkg.sv
tb/rss_tb_common.sv
tb/rss_parser.sv
tb/rss_scoreboard.sv
tb/rss_qm.sv
tb/rss_tb.sv
