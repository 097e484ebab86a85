`verilator_config
// kit cell models are read as shipped
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
// each helper function reads only the bucket bits that it needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/rss_pkg.sv" -lines 40-52
// Simulation-only checkers start from a defined value at time zero on purpose:
// the hold buffer's reset_seen flag (under `ifndef SYNTHESIS) marks the first
// reset, and the hold file model's counters count every access of a run.
lint_off -rule PROCASSINIT -file "*rtl/rss_hold.sv" -match "*reset_seen*"
lint_off -rule PROCASSINIT -file "*tb/macros/fakeregfile_128x64.v" -match "*writes*"
lint_off -rule PROCASSINIT -file "*tb/macros/fakeregfile_128x64.v" -match "*reads*"
// Every instance of the model adds to one package counter in the same time
// step, so the counts are blocking: a nonblocking add would lose all but one.
lint_off -rule BLKSEQ -file "*tb/macros/fakeregfile_128x64.v" -match "*_check_pkg::*"
