include = "signoff/rss.limits.toml"
name = "rss_eco"
design = "build/eco/src/design.json"
patience = 3

# release 1.6: the metal-only change on the routed 1.1 base (the 1.2 change,
# every saturation reported, spare buffers for shift-mode hold), against the
# patched RTL's synthesized netlist
[files]
synth = "build/eco/synth/rss.v"
def = "build/flow/results/asap7/rss/eco/6_final.def"
gds = "build/flow/results/asap7/rss/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/rss/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "the patch rewires spare cells and the gates whose inputs change, so logic, netlist and clock tree differ by those connections; its nets are routed on M1 to M7, since the route of 1.1 of the scan_en port net, which gets a spare buffer, reaches M7; M8 and M9 carry the power grid"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/rss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_shift.sdc"]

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

# own checks of the patch, each on its bad input
# Bit 14's set term left on its 1.1 net: the patch with one connection
# left out, which the equivalence with the patched RTL must fail.
[[fault]]
name = "eco_connection_left_out"
build = '''perl -0777 -i -pe 's/(- eco_epoch_floor_bit14 [^;]*?)\( _\d+_ B1 \) /$1/s or die "no bit 14 pin"' build/flow/results/asap7/rss/eco/6_final.def'''
fails = "equiv"
needs = ["build/flow/results/asap7/rss/eco/6_final.def"]
release = true

# An M8 wire on a patched net, which the mask report must name.
[[fault]]
name = "eco_mask_m8_wire"
build = '''perl -0777 -i -pe 's/(- eco_id_bit17 [^;]*?\+ ROUTED )/$1M8 ( 34000 15000 ) ( 36000 * )\n      NEW /s or die "no net"' build/flow/results/asap7/rss/eco/6_final.def'''
command = "make check-masks OUTLINE=base"
says = "held layer M8 changed"
needs = ["build/flow/results/asap7/rss/eco/6_final.def", "build/flow/results/asap7/rss/base/6_final.def"]
release = true

# own checks of the frozen 1.1 base and of the flow, each on its bad input
# The layout targets get their DEF by a relative path and -o, because the
# copy's inputs.txt names other folders and would otherwise start a new
# placement. The release runs them only.
[[fault]]
name = "scan_swapped_si"
build = '''perl -0777 -i -pe 's/(\\u_hold\.g_file\[1\]\.entries\[3\]\[23\]\$_DFFE_PP_ .*?\.SI\()([^)]*)(\).*?\\u_xbar\.g_bank\[10\]\.u_queue\.ring\[74\]\$_DFFE_PP_ .*?\.SI\()([^)]*)/$1$4$3$2/s' build/flow/rss_placed.v'''
command = "make check-scan"
says = "after edge"
needs = ["build/flow/rss_placed.v"]
release = true

[[fault]]
name = "xprop_credit_reset"
patch = "tests/cases/faults/xprop_credit_reset.patch"
command = "make check-xprop"
says = "core outputs parse_ready x"
release = true

[[fault]]
name = "clock_east_branch_small"
build = '''sed -i -E 's/^(    - clk_(h_east|tap_northeast|tap_southeast) )BUFx[0-9a-z]+_ASAP7_75t_([RLS]+) /\1BUFx2_ASAP7_75t_\3 /' build/flow/results/asap7/rss/base/6_final.def'''
command = "make check-clock CLOCK_CORNERS=slow"
says = "clock: FAIL at the slow corner"
needs = ["build/flow/results/asap7/rss/base/6_final.def", "build/flow/results/asap7/rss/base/6_final.spef"]
release = true

[[fault]]
name = "vt_slvt_rename"
build = '''sed -i -E '/^COMPONENTS/,/^END COMPONENTS/s/^(    - \S+ [A-N]\w*_ASAP7_75t_)R /\1SL /' build/flow/rss_placed.def'''
command = "make check-vt"
says = "vt: FAIL, SLVT share"
needs = ["build/flow/rss_placed.def"]
release = true

[[fault]]
name = "floorplan_pin_north"
build = '''perl -0777 -i -pe '($height) = /^DIEAREA \( 0 0 \) \( \d+ (\d+) \)/m; s/(- qm_link_up \+ NET qm_link_up .*?\+ LAYER )\w+ \( -?\d+ -?\d+ \) \( \d+ \d+ \)(\s+\+ FIXED \( )\d+ \d+ \)/$1 . "M5 ( -12 -96 ) ( 12 96 )" . $2 . "24000 " . ($height - 96) . " )"/se' build/flow/rss_placed.def'''
command = "make check-floorplan PLACED_DEF=build/flow/rss_placed.def -o build/flow/rss_placed.def"
says = "qm_link_up on north, expected east"
needs = ["build/flow/rss_placed.def"]
release = true

[[fault]]
name = "placed_bank_overlap"
build = '''perl -0777 -i -pe '($spot) = /u_xbar\.g_bank\\\[0\\\]\.u_bank\.u_ram\.u_ram \w+ \+ FIXED (\( \d+ \d+ \))/; s/(u_xbar\.g_bank\\\[1\\\]\.u_bank\.u_ram\.u_ram \w+ \+ FIXED )\( \d+ \d+ \)/$1$spot/' build/flow/rss_placed.def'''
command = "make check-placed PLACED_DEF=build/flow/rss_placed.def -o build/flow/rss_placed.def"
says = "1 overlaps"
needs = ["build/flow/rss_placed.def"]
release = true

[[fault]]
name = "equiv_link_up_gate"
build = "python3 tests/cases/faults/invert_driver.py build/synth/rss.v qm_link_up"
command = "make equiv -o build/synth/rss.v"
says = "Verdict: NOT-EQUIVALENT"
needs = ["build/synth/rss.v", "build/synth/lib/*.lib", "build/synth/stages/*"]
release = true

[[fault]]
name = "model_release_stage_t"
patch = "tests/cases/faults/model_release_stage_t.patch"
command = "make model"
says = "error(s) found"
release = true

[[fault]]
name = "spare_in_strip"
build = '''perl -i -pe 's/^(    - spare_c\d+_\w+ \w+ \+ (?:SOURCE \w+ \+ )?FIXED \( )\d+/${1}228960/ and $done++ unless $done' build/flow/rss_placed.def'''
command = "make check-spares PLACED_DEF=build/flow/rss_placed.def -o build/flow/rss_placed.def"
says = "in the strip (1)"
needs = ["build/flow/rss_placed.def"]
release = true

[[fault]]
name = "cover_r7_sweep_gap"
patch = "tests/cases/faults/cover_r7_sweep_gap.patch"
command = "tests/cases/faults/bench_run.sh +test=migration"
says = "R7: no APB MOVE reached the programming port in the rebalancer's request cycle"
release = true

[[fault]]
name = "hold_write_queue_file"
patch = "tests/cases/faults/hold_write_queue_file.patch"
command = "tests/cases/faults/bench_run.sh +test=rebal_skew"
says = "rss_hold: write queue 0 overflow"
release = true

[[fault]]
name = "hold_read_unlanded"
patch = "tests/cases/faults/hold_read_unlanded.patch"
command = "tests/cases/faults/bench_run.sh +test=release"
says = "read and written in one cycle"
release = true

[[fault]]
name = "bank_queue_older_merge"
patch = "tests/cases/faults/bank_queue_older_merge.patch"
command = "tests/cases/faults/bench_run.sh +test=workload"
says = "merge and new entry in one column"
release = true

[[fault]]
name = "xbar_join_credit"
patch = "tests/cases/faults/xbar_join_credit.patch"
command = "tests/cases/faults/bench_run.sh +test=workload"
says = "credits out of range"
release = true

[[fault]]
name = "ingress_replay_credit"
patch = "tests/cases/faults/ingress_replay_credit.patch"
command = "tests/cases/faults/bench_run.sh +test=release"
says = "dispatch credit above 63"
release = true

[[fault]]
name = "lane_match_idle_slot"
patch = "tests/cases/faults/lane_match_idle_slot.patch"
command = "tests/cases/faults/bench_starts.sh +test=workload"
says = "3 of 3 starts failed, 3 of them first at an assertion"
release = true

[[fault]]
name = "slots_grant_held"
patch = "tests/cases/faults/slots_grant_held.patch"
command = "tests/cases/faults/bench_run.sh +test=registers"
says = "hold one bucket"
release = true

[[fault]]
name = "drain_release_in_flight"
patch = "tests/cases/faults/drain_release_in_flight.patch"
command = "tests/cases/faults/bench_run.sh +test=release"
says = "park or replay into an idle slot"
release = true

[power]
# Generated by scripts/bump_sources.py from build/flow/results/asap7/rss/base/6_final.def: bumps on a 40 um pitch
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
# VSS: 28 bumps, 190 points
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
  ["M9", 237.580, 4.535],
  ["M9", 232.180, 4.535],
  ["M9", 237.580, 34.000],
  ["M9", 237.580, 38.000],
  ["M9", 237.580, 42.000],
  ["M9", 237.580, 46.000],
  ["M9", 232.180, 34.000],
  ["M9", 232.180, 38.000],
  ["M9", 232.180, 42.000],
  ["M9", 232.180, 46.000],
  ["M9", 237.580, 74.000],
  ["M9", 237.580, 78.000],
  ["M9", 237.580, 82.000],
  ["M9", 237.580, 86.000],
  ["M9", 232.180, 74.000],
  ["M9", 232.180, 78.000],
  ["M9", 232.180, 82.000],
  ["M9", 232.180, 86.000],
  ["M9", 237.580, 115.790],
  ["M9", 232.180, 115.790],
]

