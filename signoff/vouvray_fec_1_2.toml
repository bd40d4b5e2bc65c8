include = "signoff/vouvray_fec.limits.toml"
design = "designs/vouvray_fec_1_2.json"

# Release 1.2 is release 1.1's routed top with the transmit parity of A1 and
# A2 and the receive count across a stopped rx_clk repaired, made as an ECO
# (flow/vouvray_fec/eco.tcl). The netlist of reference is the patched RTL's
# synthesis.
[files]
synth = "build/vouvray_fec_1_2/1_synth.v"
def = "build/vouvray_fec_1_2/9_eco.def"
gds = "build/vouvray_fec_1_2/vouvray_fec.gds"

# FROZEN
# The start is release 1.1's routed top. Every start cell stays where it
# was, but for the gates that the ECO sweeps; no flop is added, so the clock
# tree keeps its sinks. M8 and M9 carry the supply grid alone and keep every
# shape; the nets whose pins change are routed again on the signal layers,
# M6 and M7 included.
[frozen]
start = "build/vouvray_fec_eco/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    "eco_cell_38", "eco_cell_43", "eco_cell_44", "eco_cell_45", "eco_cell_46", "eco_cell_47", "eco_cell_58", "eco_cell_67", "eco_cell_72",
    "eco_cell_77", "eco_cell_78", "eco_cell_79", "eco_cell_83", "eco_cell_84", "eco_cell_85", "eco_cell_86", "eco_cell_87", "eco_cell_88",
    "eco_cell_89", "eco_cell_90", "eco_cell_93", "eco_cell_95", "eco_cell_96", "eco_cell_97", "rebuffer1342", "_43990_", "_43991_", "_43992_",
    "_44044_", "_44045_", "_44046_", "_44047_", "_44048_", "_44049_", "_44050_", "_44051_", "_44052_", "_44053_", "_44054_", "_55767_", "_55768_",
    "_55769_", "_55770_", "_55771_", "_55772_", "_55773_", "_55774_", "_55775_", "_55776_", "_55777_", "_55778_", "_55779_", "_55780_", "_55781_",
    "_55782_", "_55783_", "_55784_", "_55785_", "_55786_", "_55787_", "_55788_", "_55789_", "_55790_", "_55791_", "_55792_", "_55793_", "_55794_",
    "_55795_", "_55796_", "_55797_", "_55798_", "_68802_", "_69021_", "_69022_", "_69023_",
]
reason = "the 75 gates listed fed only the changed registers' old data inputs, and the ECO removes them (reports/eco.txt of the release 1.2 ECO stage lists them)"

# ECO TARGETS
# No start cell moves or changes size. The patch adds the 160 gates of the
# changed registers' cones, sized by repair, and the 33 cells that repair
# adds (32 buffers, one rebuilt gate), removes the 75 gates that fed only
# their old data inputs, and routes again the 357 nets whose pins changed
# and the neighbours that the router moved aside (451 in all).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 193

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "nets_rerouted"
max = 451

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vouvray_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vouvray_fec.shift.sdc"]

# MACROS
# The kit ships no layout for the RAMs, so they carry no gds and stand in the
# top's GDS as empty cells: black boxes, judged by their LEF.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "decoder_slice"
lef = "build/decoder_slice/views/decoder_slice.lef"
gds = "build/decoder_slice/decoder_slice.gds"
lib = { slow = "build/decoder_slice/views/decoder_slice_slow.lib", typical = "build/decoder_slice/views/decoder_slice_typical.lib", fast = "build/decoder_slice/views/decoder_slice_fast.lib" }

# POWER
# The top is fed at its bumps, not over every M9 strap: a 40 um array with
# VDD and VSS in a checkerboard, 45 bumps a rail, each a 16 um pad over one M9
# strap of its rail (Integration notes, section Supply and bumps). Each bump
# is five points along that strap, 4 um apart, because a single point per
# bump overstates the drop next to it. The lists are written by
# scripts/bump_sources.py --toml.
[power]
sources.VDD = [
    ["M9", 50.36, 13.94], ["M9", 50.36, 17.94], ["M9", 50.36, 21.94], ["M9", 50.36, 25.94], ["M9", 50.36, 29.94],
    ["M9", 50.36, 93.94], ["M9", 50.36, 97.94], ["M9", 50.36, 101.94], ["M9", 50.36, 105.94], ["M9", 50.36, 109.94],
    ["M9", 50.36, 173.94], ["M9", 50.36, 177.94], ["M9", 50.36, 181.94], ["M9", 50.36, 185.94], ["M9", 50.36, 189.94],
    ["M9", 50.36, 253.94], ["M9", 50.36, 257.94], ["M9", 50.36, 261.94], ["M9", 50.36, 265.94], ["M9", 50.36, 269.94],
    ["M9", 50.36, 333.94], ["M9", 50.36, 337.94], ["M9", 50.36, 341.94], ["M9", 50.36, 345.94], ["M9", 50.36, 349.94],
    ["M9", 50.36, 413.94], ["M9", 50.36, 417.94], ["M9", 50.36, 421.94], ["M9", 50.36, 425.94], ["M9", 50.36, 429.94],
    ["M9", 90.36, 53.94], ["M9", 90.36, 57.94], ["M9", 90.36, 61.94], ["M9", 90.36, 65.94], ["M9", 90.36, 69.94],
    ["M9", 90.36, 133.94], ["M9", 90.36, 137.94], ["M9", 90.36, 141.94], ["M9", 90.36, 145.94], ["M9", 90.36, 149.94],
    ["M9", 90.36, 213.94], ["M9", 90.36, 217.94], ["M9", 90.36, 221.94], ["M9", 90.36, 225.94], ["M9", 90.36, 229.94],
    ["M9", 90.36, 293.94], ["M9", 90.36, 297.94], ["M9", 90.36, 301.94], ["M9", 90.36, 305.94], ["M9", 90.36, 309.94],
    ["M9", 90.36, 373.94], ["M9", 90.36, 377.94], ["M9", 90.36, 381.94], ["M9", 90.36, 385.94], ["M9", 90.36, 389.94],
    ["M9", 130.36, 13.94], ["M9", 130.36, 17.94], ["M9", 130.36, 21.94], ["M9", 130.36, 25.94], ["M9", 130.36, 29.94],
    ["M9", 130.36, 93.94], ["M9", 130.36, 97.94], ["M9", 130.36, 101.94], ["M9", 130.36, 105.94], ["M9", 130.36, 109.94],
    ["M9", 130.36, 173.94], ["M9", 130.36, 177.94], ["M9", 130.36, 181.94], ["M9", 130.36, 185.94], ["M9", 130.36, 189.94],
    ["M9", 130.36, 253.94], ["M9", 130.36, 257.94], ["M9", 130.36, 261.94], ["M9", 130.36, 265.94], ["M9", 130.36, 269.94],
    ["M9", 130.36, 333.94], ["M9", 130.36, 337.94], ["M9", 130.36, 341.94], ["M9", 130.36, 345.94], ["M9", 130.36, 349.94],
    ["M9", 130.36, 413.94], ["M9", 130.36, 417.94], ["M9", 130.36, 421.94], ["M9", 130.36, 425.94], ["M9", 130.36, 429.94],
    ["M9", 170.36, 53.94], ["M9", 170.36, 57.94], ["M9", 170.36, 61.94], ["M9", 170.36, 65.94], ["M9", 170.36, 69.94],
    ["M9", 170.36, 133.94], ["M9", 170.36, 137.94], ["M9", 170.36, 141.94], ["M9", 170.36, 145.94], ["M9", 170.36, 149.94],
    ["M9", 170.36, 213.94], ["M9", 170.36, 217.94], ["M9", 170.36, 221.94], ["M9", 170.36, 225.94], ["M9", 170.36, 229.94],
    ["M9", 170.36, 293.94], ["M9", 170.36, 297.94], ["M9", 170.36, 301.94], ["M9", 170.36, 305.94], ["M9", 170.36, 309.94],
    ["M9", 170.36, 373.94], ["M9", 170.36, 377.94], ["M9", 170.36, 381.94], ["M9", 170.36, 385.94], ["M9", 170.36, 389.94],
    ["M9", 210.36, 13.94], ["M9", 210.36, 17.94], ["M9", 210.36, 21.94], ["M9", 210.36, 25.94], ["M9", 210.36, 29.94],
    ["M9", 210.36, 93.94], ["M9", 210.36, 97.94], ["M9", 210.36, 101.94], ["M9", 210.36, 105.94], ["M9", 210.36, 109.94],
    ["M9", 210.36, 173.94], ["M9", 210.36, 177.94], ["M9", 210.36, 181.94], ["M9", 210.36, 185.94], ["M9", 210.36, 189.94],
    ["M9", 210.36, 253.94], ["M9", 210.36, 257.94], ["M9", 210.36, 261.94], ["M9", 210.36, 265.94], ["M9", 210.36, 269.94],
    ["M9", 210.36, 333.94], ["M9", 210.36, 337.94], ["M9", 210.36, 341.94], ["M9", 210.36, 345.94], ["M9", 210.36, 349.94],
    ["M9", 210.36, 413.94], ["M9", 210.36, 417.94], ["M9", 210.36, 421.94], ["M9", 210.36, 425.94], ["M9", 210.36, 429.94],
    ["M9", 250.36, 53.94], ["M9", 250.36, 57.94], ["M9", 250.36, 61.94], ["M9", 250.36, 65.94], ["M9", 250.36, 69.94],
    ["M9", 250.36, 133.94], ["M9", 250.36, 137.94], ["M9", 250.36, 141.94], ["M9", 250.36, 145.94], ["M9", 250.36, 149.94],
    ["M9", 250.36, 213.94], ["M9", 250.36, 217.94], ["M9", 250.36, 221.94], ["M9", 250.36, 225.94], ["M9", 250.36, 229.94],
    ["M9", 250.36, 293.94], ["M9", 250.36, 297.94], ["M9", 250.36, 301.94], ["M9", 250.36, 305.94], ["M9", 250.36, 309.94],
    ["M9", 250.36, 373.94], ["M9", 250.36, 377.94], ["M9", 250.36, 381.94], ["M9", 250.36, 385.94], ["M9", 250.36, 389.94],
    ["M9", 290.36, 13.94], ["M9", 290.36, 17.94], ["M9", 290.36, 21.94], ["M9", 290.36, 25.94], ["M9", 290.36, 29.94],
    ["M9", 290.36, 93.94], ["M9", 290.36, 97.94], ["M9", 290.36, 101.94], ["M9", 290.36, 105.94], ["M9", 290.36, 109.94],
    ["M9", 290.36, 173.94], ["M9", 290.36, 177.94], ["M9", 290.36, 181.94], ["M9", 290.36, 185.94], ["M9", 290.36, 189.94],
    ["M9", 330.36, 53.94], ["M9", 330.36, 57.94], ["M9", 330.36, 61.94], ["M9", 330.36, 65.94], ["M9", 330.36, 69.94],
    ["M9", 330.36, 133.94], ["M9", 330.36, 137.94], ["M9", 330.36, 141.94], ["M9", 330.36, 145.94], ["M9", 330.36, 149.94],
    ["M9", 330.36, 213.94], ["M9", 330.36, 217.94], ["M9", 330.36, 221.94], ["M9", 330.36, 225.94], ["M9", 330.36, 229.94],
    ["M9", 370.36, 13.94], ["M9", 370.36, 17.94], ["M9", 370.36, 21.94], ["M9", 370.36, 25.94], ["M9", 370.36, 29.94],
    ["M9", 370.36, 93.94], ["M9", 370.36, 97.94], ["M9", 370.36, 101.94], ["M9", 370.36, 105.94], ["M9", 370.36, 109.94],
    ["M9", 370.36, 173.94], ["M9", 370.36, 177.94], ["M9", 370.36, 181.94], ["M9", 370.36, 185.94], ["M9", 370.36, 189.94],
    ["M9", 410.36, 53.94], ["M9", 410.36, 57.94], ["M9", 410.36, 61.94], ["M9", 410.36, 65.94], ["M9", 410.36, 69.94],
    ["M9", 410.36, 133.94], ["M9", 410.36, 137.94], ["M9", 410.36, 141.94], ["M9", 410.36, 145.94], ["M9", 410.36, 149.94],
    ["M9", 410.36, 213.94], ["M9", 410.36, 217.94], ["M9", 410.36, 221.94], ["M9", 410.36, 225.94], ["M9", 410.36, 229.94],
]
sources.VSS = [
    ["M9", 47.16, 53.94], ["M9", 47.16, 57.94], ["M9", 47.16, 61.94], ["M9", 47.16, 65.94], ["M9", 47.16, 69.94],
    ["M9", 47.16, 133.94], ["M9", 47.16, 137.94], ["M9", 47.16, 141.94], ["M9", 47.16, 145.94], ["M9", 47.16, 149.94],
    ["M9", 47.16, 213.94], ["M9", 47.16, 217.94], ["M9", 47.16, 221.94], ["M9", 47.16, 225.94], ["M9", 47.16, 229.94],
    ["M9", 47.16, 293.94], ["M9", 47.16, 297.94], ["M9", 47.16, 301.94], ["M9", 47.16, 305.94], ["M9", 47.16, 309.94],
    ["M9", 47.16, 373.94], ["M9", 47.16, 377.94], ["M9", 47.16, 381.94], ["M9", 47.16, 385.94], ["M9", 47.16, 389.94],
    ["M9", 87.16, 13.94], ["M9", 87.16, 17.94], ["M9", 87.16, 21.94], ["M9", 87.16, 25.94], ["M9", 87.16, 29.94],
    ["M9", 87.16, 93.94], ["M9", 87.16, 97.94], ["M9", 87.16, 101.94], ["M9", 87.16, 105.94], ["M9", 87.16, 109.94],
    ["M9", 87.16, 173.94], ["M9", 87.16, 177.94], ["M9", 87.16, 181.94], ["M9", 87.16, 185.94], ["M9", 87.16, 189.94],
    ["M9", 87.16, 253.94], ["M9", 87.16, 257.94], ["M9", 87.16, 261.94], ["M9", 87.16, 265.94], ["M9", 87.16, 269.94],
    ["M9", 87.16, 333.94], ["M9", 87.16, 337.94], ["M9", 87.16, 341.94], ["M9", 87.16, 345.94], ["M9", 87.16, 349.94],
    ["M9", 87.16, 413.94], ["M9", 87.16, 417.94], ["M9", 87.16, 421.94], ["M9", 87.16, 425.94], ["M9", 87.16, 429.94],
    ["M9", 127.16, 53.94], ["M9", 127.16, 57.94], ["M9", 127.16, 61.94], ["M9", 127.16, 65.94], ["M9", 127.16, 69.94],
    ["M9", 127.16, 133.94], ["M9", 127.16, 137.94], ["M9", 127.16, 141.94], ["M9", 127.16, 145.94], ["M9", 127.16, 149.94],
    ["M9", 127.16, 213.94], ["M9", 127.16, 217.94], ["M9", 127.16, 221.94], ["M9", 127.16, 225.94], ["M9", 127.16, 229.94],
    ["M9", 127.16, 293.94], ["M9", 127.16, 297.94], ["M9", 127.16, 301.94], ["M9", 127.16, 305.94], ["M9", 127.16, 309.94],
    ["M9", 127.16, 373.94], ["M9", 127.16, 377.94], ["M9", 127.16, 381.94], ["M9", 127.16, 385.94], ["M9", 127.16, 389.94],
    ["M9", 167.16, 13.94], ["M9", 167.16, 17.94], ["M9", 167.16, 21.94], ["M9", 167.16, 25.94], ["M9", 167.16, 29.94],
    ["M9", 167.16, 93.94], ["M9", 167.16, 97.94], ["M9", 167.16, 101.94], ["M9", 167.16, 105.94], ["M9", 167.16, 109.94],
    ["M9", 167.16, 173.94], ["M9", 167.16, 177.94], ["M9", 167.16, 181.94], ["M9", 167.16, 185.94], ["M9", 167.16, 189.94],
    ["M9", 167.16, 253.94], ["M9", 167.16, 257.94], ["M9", 167.16, 261.94], ["M9", 167.16, 265.94], ["M9", 167.16, 269.94],
    ["M9", 167.16, 333.94], ["M9", 167.16, 337.94], ["M9", 167.16, 341.94], ["M9", 167.16, 345.94], ["M9", 167.16, 349.94],
    ["M9", 167.16, 413.94], ["M9", 167.16, 417.94], ["M9", 167.16, 421.94], ["M9", 167.16, 425.94], ["M9", 167.16, 429.94],
    ["M9", 207.16, 53.94], ["M9", 207.16, 57.94], ["M9", 207.16, 61.94], ["M9", 207.16, 65.94], ["M9", 207.16, 69.94],
    ["M9", 207.16, 133.94], ["M9", 207.16, 137.94], ["M9", 207.16, 141.94], ["M9", 207.16, 145.94], ["M9", 207.16, 149.94],
    ["M9", 207.16, 213.94], ["M9", 207.16, 217.94], ["M9", 207.16, 221.94], ["M9", 207.16, 225.94], ["M9", 207.16, 229.94],
    ["M9", 207.16, 293.94], ["M9", 207.16, 297.94], ["M9", 207.16, 301.94], ["M9", 207.16, 305.94], ["M9", 207.16, 309.94],
    ["M9", 207.16, 373.94], ["M9", 207.16, 377.94], ["M9", 207.16, 381.94], ["M9", 207.16, 385.94], ["M9", 207.16, 389.94],
    ["M9", 247.16, 13.94], ["M9", 247.16, 17.94], ["M9", 247.16, 21.94], ["M9", 247.16, 25.94], ["M9", 247.16, 29.94],
    ["M9", 247.16, 93.94], ["M9", 247.16, 97.94], ["M9", 247.16, 101.94], ["M9", 247.16, 105.94], ["M9", 247.16, 109.94],
    ["M9", 247.16, 173.94], ["M9", 247.16, 177.94], ["M9", 247.16, 181.94], ["M9", 247.16, 185.94], ["M9", 247.16, 189.94],
    ["M9", 247.16, 253.94], ["M9", 247.16, 257.94], ["M9", 247.16, 261.94], ["M9", 247.16, 265.94], ["M9", 247.16, 269.94],
    ["M9", 247.16, 333.94], ["M9", 247.16, 337.94], ["M9", 247.16, 341.94], ["M9", 247.16, 345.94], ["M9", 247.16, 349.94],
    ["M9", 247.16, 413.94], ["M9", 247.16, 417.94], ["M9", 247.16, 421.94], ["M9", 247.16, 425.94], ["M9", 247.16, 429.94],
    ["M9", 287.16, 53.94], ["M9", 287.16, 57.94], ["M9", 287.16, 61.94], ["M9", 287.16, 65.94], ["M9", 287.16, 69.94],
    ["M9", 287.16, 133.94], ["M9", 287.16, 137.94], ["M9", 287.16, 141.94], ["M9", 287.16, 145.94], ["M9", 287.16, 149.94],
    ["M9", 287.16, 213.94], ["M9", 287.16, 217.94], ["M9", 287.16, 221.94], ["M9", 287.16, 225.94], ["M9", 287.16, 229.94],
    ["M9", 327.16, 13.94], ["M9", 327.16, 17.94], ["M9", 327.16, 21.94], ["M9", 327.16, 25.94], ["M9", 327.16, 29.94],
    ["M9", 327.16, 93.94], ["M9", 327.16, 97.94], ["M9", 327.16, 101.94], ["M9", 327.16, 105.94], ["M9", 327.16, 109.94],
    ["M9", 327.16, 173.94], ["M9", 327.16, 177.94], ["M9", 327.16, 181.94], ["M9", 327.16, 185.94], ["M9", 327.16, 189.94],
    ["M9", 367.16, 53.94], ["M9", 367.16, 57.94], ["M9", 367.16, 61.94], ["M9", 367.16, 65.94], ["M9", 367.16, 69.94],
    ["M9", 367.16, 133.94], ["M9", 367.16, 137.94], ["M9", 367.16, 141.94], ["M9", 367.16, 145.94], ["M9", 367.16, 149.94],
    ["M9", 367.16, 213.94], ["M9", 367.16, 217.94], ["M9", 367.16, 221.94], ["M9", 367.16, 225.94], ["M9", 367.16, 229.94],
    ["M9", 407.16, 13.94], ["M9", 407.16, 17.94], ["M9", 407.16, 21.94], ["M9", 407.16, 25.94], ["M9", 407.16, 29.94],
    ["M9", 407.16, 93.94], ["M9", 407.16, 97.94], ["M9", 407.16, 101.94], ["M9", 407.16, 105.94], ["M9", 407.16, 109.94],
    ["M9", 407.16, 173.94], ["M9", 407.16, 177.94], ["M9", 407.16, 181.94], ["M9", 407.16, 185.94], ["M9", 407.16, 189.94],
]

# CROSSINGS
# The four resets are asynchronous at the pins and each enters its domain
# through its own reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_reset_n", "rx_reset_n", "tx_reset_n", "reg_reset_n"]
modes = ["func"]
reason = "raw resets at the pins, each into the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray", "*.read_gray", "*.write_request", "*.read_request", "*.write_acknowledge", "*.read_acknowledge"]
reason = "dual-clock FIFO: Gray-coded pointers and the flush handshake between the two resets, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.request_toggle", "*.answer_toggle", "u_tx_reset.stage_b"]
reason = "toggle handshakes between the register clock and the other domains, and the transmit reset that holds the core side of the transmit FIFO"

[[crossing]]
scheme = "qualified"
from = ["*.storage", "*.request_fields", "*.answer_taken", "*.answer_events", "*.answer_counts", "*.answer_status", "*.answer_in_frame"]
reason = "FIFO words and handshake fields, held stable until the synchronized pointer or toggle shows them to the reading domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is word-addressed, so reg_addr[1:0] is ignored, and every writable register field lies in write data bits 7 to 0 (Vouvray-FEC interface, sections Register port and Register map)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement; the RTL declares the scan ports and ties scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "rx_core_slice_control"
text = ["default: begin"]
reason = "the state register is reset to RESETTING and loaded only from state_next, which holds one of the six declared codes, so codes 6 and 7 never occur"
