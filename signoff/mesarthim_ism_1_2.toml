include = "signoff/mesarthim_ism.limits.toml"
design = "release_1_2/design.json"

# Release 1.2 on the release 1.1 layout
# Release 1.2 changes the bench, the reference model and one assertion, so its RTL synthesizes to the release 1.1
# netlist ('make r12-netlist' compares them), and its layout is the release 1.1 final layout, copied
# ('make r12-layout').
[files]
synth = "build/release_1_2/synth/synth.v"
def = "build/release_1_2/final/final.def"
gds = "build/release_1_2/final/final.gds"

# Long-life slow corner, derived from the kit by the set-up script
[[corner]]
name = "SS_aged"
lib = ["build/views/SS_aged/*.lib"]

# Kit macros with the project's overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mesarthim_ism.sdc"]
vars = { ISM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mesarthim_ism.sdc"]
vars = { ISM_MODE = "shift" }

# Crossings between dec_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dec_rst_n"]
reason = "each reset pin is asynchronous and is taken into both clock domains through its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.wptr_gray*", "u_ingest.rptr_gray*"]
reason = "Gray-coded pointers of the 16-word side information FIFO, each into a two-stage synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.g_word*.word*"]
reason = "FIFO words, written on dec_clk and read on core_clk only after the synchronised write pointer has passed them"

# Structure
[[allow]]
what = "unread_input"
names = ["side_tlast"]
reason = "the parser finds every packet start by its type field, as the interface specification states, so side_tlast is not read"

# Scan, inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Power of the functional mode
[power]
mode = "func"

# The release 1.1 layout, unchanged
# The command refuses a start that is the final layout itself, and the release 1.2 layout is a byte-for-byte copy of
# the release 1.1 final layout. The table therefore compares the layout with the release 1.1 final netlist, and
# 'make r12-layout-same' compares the DEF and GDS with those of release 1.1, byte for byte.
[frozen]
start = "build/release_1_1/final/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "release 1.2 changes no gate, so every cell and connection of the release 1.1 layout stays"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Planted faults that the bench must catch (tests/cases/release_1_2/faults.txt lists them all for 'make r12-bench-bad')
[[fault]]
patch = "tests/cases/release_1_2/late_predictor.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/release_1_2/ref_one_more.patch"
fails = "bench"
