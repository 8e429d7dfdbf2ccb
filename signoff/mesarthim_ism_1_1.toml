include = "signoff/mesarthim_ism.limits.toml"
design = "eco/design.json"

# Release 1.1 ECO on the routed release 1.0 layout
# files.synth is the patched RTL synthesized alone, as the ECO copies its changed cones from it.
[files]
synth = "build/release_1_1/synth/synth.v"
def = "build/release_1_1/final/final.def"
gds = "build/release_1_1/final/final.gds"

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

# The release 1.0 layout that the ECO starts from
[frozen]
start = "build/mesarthim_ism/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers are new clock tree sinks. The gates below are the ones that the ECO stage swept once the
# changed registers' inputs were reconnected. They are typed in from build/release_1_1/eco_patch/swept.txt, which
# flow/eco_patch.tcl writes, one name a line and in the same order, and 'make swept-check' fails when the two lists
# differ.
except = ["u_consolidate.cost_sum*", "u_consolidate.pair_cost*",
    "hold362091",
    "hold381042",
    "hold381043",
    "hold381318",
    "hold381338",
    "load_slew255568",
    "load_slew255572",
    "load_slew255573",
    "load_slew255574",
    "load_slew255575",
    "u_consolidate._12233_",
    "u_consolidate._12234_",
    "u_consolidate._12235_",
    "u_consolidate._12236_",
    "u_consolidate._12237_",
    "u_consolidate._12238_",
    "u_consolidate._12239_",
    "u_consolidate._12240_",
    "u_consolidate._12241_",
    "u_consolidate._12298_",
    "u_consolidate._12299_",
    "u_consolidate._12300_",
    "u_consolidate._12349_",
    "u_consolidate._12350_",
    "u_consolidate._12397_",
    "u_consolidate._12398_",
    "u_consolidate._12399_",
    "u_consolidate._12804_",
    "u_consolidate._12805_",
    "u_consolidate._12806_",
    "u_consolidate._12807_",
    "u_consolidate._12808_",
    "u_consolidate._12809_",
    "u_consolidate._12810_",
    "u_consolidate._12811_",
    "u_consolidate._12812_",
    "u_consolidate._12813_",
    "u_consolidate._12931_",
    "u_consolidate._12932_",
    "u_consolidate._12933_",
    "u_consolidate._12934_"]
reason = "the ECO adds the picture cost registers as clock tree sinks and removes the gates that fed the old inputs of rec_data[62:32]"

# The ECO plan's goals (doc/eco.rst, Sign-off)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 3000
