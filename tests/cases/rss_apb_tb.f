rtl/rss_sync.sv
rtl/rss_reset_sync.sv
rtl/rss_apb_bridge.sv
rtl/rss_apb_target.sv
tests/cases/rss_apb_tb.sv
