include = "signoff/rss_fast_reshape.limits.toml"
name = "rss_fast_reshape"
design = "build/fast/design.json"
patience = 3

# the reshape of the routed 1 GHz base, against the grade's frozen
# synthesized netlist
[files]
synth = "build/fast/eco/synth/rss.v"
def = "build/fast/flow/results/asap7/rss/fast_reshape/6_final.def"
gds = "build/fast/flow/results/asap7/rss/fast_reshape/6_final.gds"

# Die and pins are held against the 893 MHz reshape by make check-pins,
# since this table holds the reshape to the fast base it was cut from.
[frozen]
start = "build/fast/flow/results/asap7/rss/fast/6_final.def"
keep = ["ports", "logic", "pin_order"]
reason = "repair may resize, buffer and clone, and the cut moves cells, the east pins and the die's east edge, so placement, pin shapes and outline are not kept"

[[goal]]
figure = "moved_share"
value = "cells_moved / placed_cells"
max = 0.20

# modes
[[mode]]
name = "func"
sdc = ["constraints/rss_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/rss_shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# macros: the kit's views, with our simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# structure
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "parse_hash0[11]", "parse_hash0[12]", "parse_hash0[13]", "parse_hash0[14]",
  "parse_hash0[15]", "parse_hash0[16]", "parse_hash0[17]", "parse_hash0[18]", "parse_hash0[19]", "parse_hash0[20]",
  "parse_hash0[21]", "parse_hash0[22]", "parse_hash0[23]", "parse_hash0[24]", "parse_hash0[25]", "parse_hash0[26]",
  "parse_hash0[27]", "parse_hash0[28]", "parse_hash0[29]", "parse_hash0[30]", "parse_hash0[31]", "parse_hash1[11]",
  "parse_hash1[12]", "parse_hash1[13]", "parse_hash1[14]", "parse_hash1[15]", "parse_hash1[16]", "parse_hash1[17]",
  "parse_hash1[18]", "parse_hash1[19]", "parse_hash1[20]", "parse_hash1[21]", "parse_hash1[22]", "parse_hash1[23]",
  "parse_hash1[24]", "parse_hash1[25]", "parse_hash1[26]", "parse_hash1[27]", "parse_hash1[28]", "parse_hash1[29]",
  "parse_hash1[30]", "parse_hash1[31]"
]
reason = "the bucket is hash[10:0], so the upper hash bits carry nothing for this block, and APB addresses are word aligned"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_apb_target.ack", "u_ingress.link_up", "u_regs.irq_core"]
reason = "the four-phase request and acknowledge, the core-ready level and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_n"]
modes = ["func"]
reason = "an outside pin, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.meta_n"]
modes = ["func"]
reason = "an outside pin, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.wdata", "u_apb_bridge.addr"]
reason = "held stable while the request is high; the target samples them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.slverr", "u_apb_target.rdata"]
reason = "held stable while the acknowledge is high; the bridge samples them only once its acknowledge synchronizer shows it"

# scan comes in with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# own checks of the reshape, each on its bad input
# One east pin a track (0.048 um on M4) north of its place, which the pin
# comparison with the 893 MHz reshape must fail.
[[fault]]
name = "fast_reshape_pin_one_track"
build = '''perl -0777 -i -pe 's/(- qm_link_up \+ NET qm_link_up .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)/$1 . ($2 + 48)/se or die "no pin"' build/fast/flow/results/asap7/rss/fast_reshape/6_final.def'''
command = "make check-pins GRADE=fast PINS_DEF=build/fast/flow/results/asap7/rss/fast_reshape/6_final.def"
says = "pins: qm_link_up moved"
needs = ["build/fast/flow/results/asap7/rss/fast_reshape/6_final.def", "build/flow/results/asap7/rss/reshape/6_final.def"]
release = true

[[fault]]
name = "fast_reshape_east_pins_swapped"
build = '''perl -0777 -i -pe '($valid) = /- qm_disp_valid\[0\] \+ NET .*?\+ FIXED (\( \d+ \d+ \))/s; ($credit) = /- qm_disp_credit\[0\] \+ NET .*?\+ FIXED (\( \d+ \d+ \))/s; s/(- qm_disp_valid\[0\] \+ NET .*?\+ FIXED )\( \d+ \d+ \)/$1$credit/s; s/(- qm_disp_credit\[0\] \+ NET .*?\+ FIXED )\( \d+ \d+ \)/$1$valid/s' build/fast/flow/results/asap7/rss/fast_reshape/6_final.def'''
command = "make check-reshape GRADE=fast RESHAPE_BASE_DEF=build/fast/flow/results/asap7/rss/fast/6_final.def RESHAPE_CHECK_DEF=build/fast/flow/results/asap7/rss/fast_reshape/6_final.def"
says = "FAIL east pins in order"
needs = ["build/fast/flow/results/asap7/rss/fast/6_final.def", "build/fast/flow/results/asap7/rss/fast_reshape/6_final.def"]
release = true

[power]
# Generated by scripts/bump_sources.py from build/fast/flow/results/asap7/rss/fast_reshape/6_final.def: bumps on a 40 um pitch
# for each rail, VSS half a pitch off VDD, each feeding the M9 straps under
# a 16 um pad. Run it again whenever the straps change.
# VDD: 18 bumps, 240 points
sources.VDD = [
  ["M9", 24.280, 14.000],
  ["M9", 24.280, 18.000],
  ["M9", 24.280, 22.000],
  ["M9", 24.280, 26.000],
  ["M9", 18.880, 14.000],
  ["M9", 18.880, 18.000],
  ["M9", 18.880, 22.000],
  ["M9", 18.880, 26.000],
  ["M9", 13.480, 14.000],
  ["M9", 13.480, 18.000],
  ["M9", 13.480, 22.000],
  ["M9", 13.480, 26.000],
  ["M9", 24.280, 54.000],
  ["M9", 24.280, 58.000],
  ["M9", 24.280, 62.000],
  ["M9", 24.280, 66.000],
  ["M9", 18.880, 54.000],
  ["M9", 18.880, 58.000],
  ["M9", 18.880, 62.000],
  ["M9", 18.880, 66.000],
  ["M9", 13.480, 54.000],
  ["M9", 13.480, 58.000],
  ["M9", 13.480, 62.000],
  ["M9", 13.480, 66.000],
  ["M9", 24.280, 94.000],
  ["M9", 24.280, 98.000],
  ["M9", 24.280, 102.000],
  ["M9", 24.280, 106.000],
  ["M9", 18.880, 94.000],
  ["M9", 18.880, 98.000],
  ["M9", 18.880, 102.000],
  ["M9", 18.880, 106.000],
  ["M9", 13.480, 94.000],
  ["M9", 13.480, 98.000],
  ["M9", 13.480, 102.000],
  ["M9", 13.480, 106.000],
  ["M9", 67.480, 14.000],
  ["M9", 67.480, 18.000],
  ["M9", 67.480, 22.000],
  ["M9", 67.480, 26.000],
  ["M9", 62.080, 14.000],
  ["M9", 62.080, 18.000],
  ["M9", 62.080, 22.000],
  ["M9", 62.080, 26.000],
  ["M9", 56.680, 14.000],
  ["M9", 56.680, 18.000],
  ["M9", 56.680, 22.000],
  ["M9", 56.680, 26.000],
  ["M9", 51.280, 14.000],
  ["M9", 51.280, 18.000],
  ["M9", 51.280, 22.000],
  ["M9", 51.280, 26.000],
  ["M9", 67.480, 54.000],
  ["M9", 67.480, 58.000],
  ["M9", 67.480, 62.000],
  ["M9", 67.480, 66.000],
  ["M9", 62.080, 54.000],
  ["M9", 62.080, 58.000],
  ["M9", 62.080, 62.000],
  ["M9", 62.080, 66.000],
  ["M9", 56.680, 54.000],
  ["M9", 56.680, 58.000],
  ["M9", 56.680, 62.000],
  ["M9", 56.680, 66.000],
  ["M9", 51.280, 54.000],
  ["M9", 51.280, 58.000],
  ["M9", 51.280, 62.000],
  ["M9", 51.280, 66.000],
  ["M9", 67.480, 94.000],
  ["M9", 67.480, 98.000],
  ["M9", 67.480, 102.000],
  ["M9", 67.480, 106.000],
  ["M9", 62.080, 94.000],
  ["M9", 62.080, 98.000],
  ["M9", 62.080, 102.000],
  ["M9", 62.080, 106.000],
  ["M9", 56.680, 94.000],
  ["M9", 56.680, 98.000],
  ["M9", 56.680, 102.000],
  ["M9", 56.680, 106.000],
  ["M9", 51.280, 94.000],
  ["M9", 51.280, 98.000],
  ["M9", 51.280, 102.000],
  ["M9", 51.280, 106.000],
  ["M9", 105.280, 14.000],
  ["M9", 105.280, 18.000],
  ["M9", 105.280, 22.000],
  ["M9", 105.280, 26.000],
  ["M9", 99.880, 14.000],
  ["M9", 99.880, 18.000],
  ["M9", 99.880, 22.000],
  ["M9", 99.880, 26.000],
  ["M9", 94.480, 14.000],
  ["M9", 94.480, 18.000],
  ["M9", 94.480, 22.000],
  ["M9", 94.480, 26.000],
  ["M9", 105.280, 54.000],
  ["M9", 105.280, 58.000],
  ["M9", 105.280, 62.000],
  ["M9", 105.280, 66.000],
  ["M9", 99.880, 54.000],
  ["M9", 99.880, 58.000],
  ["M9", 99.880, 62.000],
  ["M9", 99.880, 66.000],
  ["M9", 94.480, 54.000],
  ["M9", 94.480, 58.000],
  ["M9", 94.480, 62.000],
  ["M9", 94.480, 66.000],
  ["M9", 105.280, 94.000],
  ["M9", 105.280, 98.000],
  ["M9", 105.280, 102.000],
  ["M9", 105.280, 106.000],
  ["M9", 99.880, 94.000],
  ["M9", 99.880, 98.000],
  ["M9", 99.880, 102.000],
  ["M9", 99.880, 106.000],
  ["M9", 94.480, 94.000],
  ["M9", 94.480, 98.000],
  ["M9", 94.480, 102.000],
  ["M9", 94.480, 106.000],
  ["M9", 148.480, 14.000],
  ["M9", 148.480, 18.000],
  ["M9", 148.480, 22.000],
  ["M9", 148.480, 26.000],
  ["M9", 143.080, 14.000],
  ["M9", 143.080, 18.000],
  ["M9", 143.080, 22.000],
  ["M9", 143.080, 26.000],
  ["M9", 137.680, 14.000],
  ["M9", 137.680, 18.000],
  ["M9", 137.680, 22.000],
  ["M9", 137.680, 26.000],
  ["M9", 132.280, 14.000],
  ["M9", 132.280, 18.000],
  ["M9", 132.280, 22.000],
  ["M9", 132.280, 26.000],
  ["M9", 148.480, 54.000],
  ["M9", 148.480, 58.000],
  ["M9", 148.480, 62.000],
  ["M9", 148.480, 66.000],
  ["M9", 143.080, 54.000],
  ["M9", 143.080, 58.000],
  ["M9", 143.080, 62.000],
  ["M9", 143.080, 66.000],
  ["M9", 137.680, 54.000],
  ["M9", 137.680, 58.000],
  ["M9", 137.680, 62.000],
  ["M9", 137.680, 66.000],
  ["M9", 132.280, 54.000],
  ["M9", 132.280, 58.000],
  ["M9", 132.280, 62.000],
  ["M9", 132.280, 66.000],
  ["M9", 148.480, 94.000],
  ["M9", 148.480, 98.000],
  ["M9", 148.480, 102.000],
  ["M9", 148.480, 106.000],
  ["M9", 143.080, 94.000],
  ["M9", 143.080, 98.000],
  ["M9", 143.080, 102.000],
  ["M9", 143.080, 106.000],
  ["M9", 137.680, 94.000],
  ["M9", 137.680, 98.000],
  ["M9", 137.680, 102.000],
  ["M9", 137.680, 106.000],
  ["M9", 132.280, 94.000],
  ["M9", 132.280, 98.000],
  ["M9", 132.280, 102.000],
  ["M9", 132.280, 106.000],
  ["M9", 186.280, 14.000],
  ["M9", 186.280, 18.000],
  ["M9", 186.280, 22.000],
  ["M9", 186.280, 26.000],
  ["M9", 180.880, 14.000],
  ["M9", 180.880, 18.000],
  ["M9", 180.880, 22.000],
  ["M9", 180.880, 26.000],
  ["M9", 175.480, 14.000],
  ["M9", 175.480, 18.000],
  ["M9", 175.480, 22.000],
  ["M9", 175.480, 26.000],
  ["M9", 186.280, 54.000],
  ["M9", 186.280, 58.000],
  ["M9", 186.280, 62.000],
  ["M9", 186.280, 66.000],
  ["M9", 180.880, 54.000],
  ["M9", 180.880, 58.000],
  ["M9", 180.880, 62.000],
  ["M9", 180.880, 66.000],
  ["M9", 175.480, 54.000],
  ["M9", 175.480, 58.000],
  ["M9", 175.480, 62.000],
  ["M9", 175.480, 66.000],
  ["M9", 186.280, 94.000],
  ["M9", 186.280, 98.000],
  ["M9", 186.280, 102.000],
  ["M9", 186.280, 106.000],
  ["M9", 180.880, 94.000],
  ["M9", 180.880, 98.000],
  ["M9", 180.880, 102.000],
  ["M9", 180.880, 106.000],
  ["M9", 175.480, 94.000],
  ["M9", 175.480, 98.000],
  ["M9", 175.480, 102.000],
  ["M9", 175.480, 106.000],
  ["M9", 224.080, 14.000],
  ["M9", 224.080, 18.000],
  ["M9", 224.080, 22.000],
  ["M9", 224.080, 26.000],
  ["M9", 218.680, 14.000],
  ["M9", 218.680, 18.000],
  ["M9", 218.680, 22.000],
  ["M9", 218.680, 26.000],
  ["M9", 213.280, 14.000],
  ["M9", 213.280, 18.000],
  ["M9", 213.280, 22.000],
  ["M9", 213.280, 26.000],
  ["M9", 224.080, 54.000],
  ["M9", 224.080, 58.000],
  ["M9", 224.080, 62.000],
  ["M9", 224.080, 66.000],
  ["M9", 218.680, 54.000],
  ["M9", 218.680, 58.000],
  ["M9", 218.680, 62.000],
  ["M9", 218.680, 66.000],
  ["M9", 213.280, 54.000],
  ["M9", 213.280, 58.000],
  ["M9", 213.280, 62.000],
  ["M9", 213.280, 66.000],
  ["M9", 224.080, 94.000],
  ["M9", 224.080, 98.000],
  ["M9", 224.080, 102.000],
  ["M9", 224.080, 106.000],
  ["M9", 218.680, 94.000],
  ["M9", 218.680, 98.000],
  ["M9", 218.680, 102.000],
  ["M9", 218.680, 106.000],
  ["M9", 213.280, 94.000],
  ["M9", 213.280, 98.000],
  ["M9", 213.280, 102.000],
  ["M9", 213.280, 106.000],
]
# VSS: 24 bumps, 170 points
sources.VSS = [
  ["M9", 5.380, 4.535],
  ["M9", 5.380, 34.000],
  ["M9", 5.380, 38.000],
  ["M9", 5.380, 42.000],
  ["M9", 5.380, 46.000],
  ["M9", 5.380, 74.000],
  ["M9", 5.380, 78.000],
  ["M9", 5.380, 82.000],
  ["M9", 5.380, 86.000],
  ["M9", 5.380, 115.790],
  ["M9", 48.580, 4.535],
  ["M9", 43.180, 4.535],
  ["M9", 37.780, 4.535],
  ["M9", 32.380, 4.535],
  ["M9", 48.580, 34.000],
  ["M9", 48.580, 38.000],
  ["M9", 48.580, 42.000],
  ["M9", 48.580, 46.000],
  ["M9", 43.180, 34.000],
  ["M9", 43.180, 38.000],
  ["M9", 43.180, 42.000],
  ["M9", 43.180, 46.000],
  ["M9", 37.780, 34.000],
  ["M9", 37.780, 38.000],
  ["M9", 37.780, 42.000],
  ["M9", 37.780, 46.000],
  ["M9", 32.380, 34.000],
  ["M9", 32.380, 38.000],
  ["M9", 32.380, 42.000],
  ["M9", 32.380, 46.000],
  ["M9", 48.580, 74.000],
  ["M9", 48.580, 78.000],
  ["M9", 48.580, 82.000],
  ["M9", 48.580, 86.000],
  ["M9", 43.180, 74.000],
  ["M9", 43.180, 78.000],
  ["M9", 43.180, 82.000],
  ["M9", 43.180, 86.000],
  ["M9", 37.780, 74.000],
  ["M9", 37.780, 78.000],
  ["M9", 37.780, 82.000],
  ["M9", 37.780, 86.000],
  ["M9", 32.380, 74.000],
  ["M9", 32.380, 78.000],
  ["M9", 32.380, 82.000],
  ["M9", 32.380, 86.000],
  ["M9", 48.580, 115.790],
  ["M9", 43.180, 115.790],
  ["M9", 37.780, 115.790],
  ["M9", 32.380, 115.790],
  ["M9", 86.380, 4.535],
  ["M9", 80.980, 4.535],
  ["M9", 75.580, 4.535],
  ["M9", 86.380, 34.000],
  ["M9", 86.380, 38.000],
  ["M9", 86.380, 42.000],
  ["M9", 86.380, 46.000],
  ["M9", 80.980, 34.000],
  ["M9", 80.980, 38.000],
  ["M9", 80.980, 42.000],
  ["M9", 80.980, 46.000],
  ["M9", 75.580, 34.000],
  ["M9", 75.580, 38.000],
  ["M9", 75.580, 42.000],
  ["M9", 75.580, 46.000],
  ["M9", 86.380, 74.000],
  ["M9", 86.380, 78.000],
  ["M9", 86.380, 82.000],
  ["M9", 86.380, 86.000],
  ["M9", 80.980, 74.000],
  ["M9", 80.980, 78.000],
  ["M9", 80.980, 82.000],
  ["M9", 80.980, 86.000],
  ["M9", 75.580, 74.000],
  ["M9", 75.580, 78.000],
  ["M9", 75.580, 82.000],
  ["M9", 75.580, 86.000],
  ["M9", 86.380, 115.790],
  ["M9", 80.980, 115.790],
  ["M9", 75.580, 115.790],
  ["M9", 124.180, 4.535],
  ["M9", 118.780, 4.535],
  ["M9", 113.380, 4.535],
  ["M9", 124.180, 34.000],
  ["M9", 124.180, 38.000],
  ["M9", 124.180, 42.000],
  ["M9", 124.180, 46.000],
  ["M9", 118.780, 34.000],
  ["M9", 118.780, 38.000],
  ["M9", 118.780, 42.000],
  ["M9", 118.780, 46.000],
  ["M9", 113.380, 34.000],
  ["M9", 113.380, 38.000],
  ["M9", 113.380, 42.000],
  ["M9", 113.380, 46.000],
  ["M9", 124.180, 74.000],
  ["M9", 124.180, 78.000],
  ["M9", 124.180, 82.000],
  ["M9", 124.180, 86.000],
  ["M9", 118.780, 74.000],
  ["M9", 118.780, 78.000],
  ["M9", 118.780, 82.000],
  ["M9", 118.780, 86.000],
  ["M9", 113.380, 74.000],
  ["M9", 113.380, 78.000],
  ["M9", 113.380, 82.000],
  ["M9", 113.380, 86.000],
  ["M9", 124.180, 115.790],
  ["M9", 118.780, 115.790],
  ["M9", 113.380, 115.790],
  ["M9", 167.380, 4.535],
  ["M9", 161.980, 4.535],
  ["M9", 156.580, 4.535],
  ["M9", 167.380, 34.000],
  ["M9", 167.380, 38.000],
  ["M9", 167.380, 42.000],
  ["M9", 167.380, 46.000],
  ["M9", 161.980, 34.000],
  ["M9", 161.980, 38.000],
  ["M9", 161.980, 42.000],
  ["M9", 161.980, 46.000],
  ["M9", 156.580, 34.000],
  ["M9", 156.580, 38.000],
  ["M9", 156.580, 42.000],
  ["M9", 156.580, 46.000],
  ["M9", 167.380, 74.000],
  ["M9", 167.380, 78.000],
  ["M9", 167.380, 82.000],
  ["M9", 167.380, 86.000],
  ["M9", 161.980, 74.000],
  ["M9", 161.980, 78.000],
  ["M9", 161.980, 82.000],
  ["M9", 161.980, 86.000],
  ["M9", 156.580, 74.000],
  ["M9", 156.580, 78.000],
  ["M9", 156.580, 82.000],
  ["M9", 156.580, 86.000],
  ["M9", 167.380, 115.790],
  ["M9", 161.980, 115.790],
  ["M9", 156.580, 115.790],
  ["M9", 205.180, 4.535],
  ["M9", 199.780, 4.535],
  ["M9", 194.380, 4.535],
  ["M9", 205.180, 34.000],
  ["M9", 205.180, 38.000],
  ["M9", 205.180, 42.000],
  ["M9", 205.180, 46.000],
  ["M9", 199.780, 34.000],
  ["M9", 199.780, 38.000],
  ["M9", 199.780, 42.000],
  ["M9", 199.780, 46.000],
  ["M9", 194.380, 34.000],
  ["M9", 194.380, 38.000],
  ["M9", 194.380, 42.000],
  ["M9", 194.380, 46.000],
  ["M9", 205.180, 74.000],
  ["M9", 205.180, 78.000],
  ["M9", 205.180, 82.000],
  ["M9", 205.180, 86.000],
  ["M9", 199.780, 74.000],
  ["M9", 199.780, 78.000],
  ["M9", 199.780, 82.000],
  ["M9", 199.780, 86.000],
  ["M9", 194.380, 74.000],
  ["M9", 194.380, 78.000],
  ["M9", 194.380, 82.000],
  ["M9", 194.380, 86.000],
  ["M9", 205.180, 115.790],
  ["M9", 199.780, 115.790],
  ["M9", 194.380, 115.790],
]

