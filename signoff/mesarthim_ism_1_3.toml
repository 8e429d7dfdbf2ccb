include = "signoff/mesarthim_ism.limits.toml"
design = "release_1_3/design.json"

# Release 1.3 ECO on the release 1.2 layout
# files.synth is the release 1.3 RTL synthesized alone, as the ECO copies its changed cones from it. The modes read
# the release 1.3 constraints, which give the aged corner's early side the kit's SS delays and time scan_en in shift.
[files]
synth = "build/release_1_3/synth/synth.v"
def = "build/release_1_3/final/final.def"
gds = "build/release_1_3/final/final.gds"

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
sdc = ["constraints/mesarthim_ism_1_3.sdc"]
vars = { ISM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mesarthim_ism_1_3.sdc"]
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
start = "build/release_1_1/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The release 1.2 layout is the release 1.1 final layout. The new registers are new clock tree sinks. The gates below
# are the ones that the ECO stage swept once the changed registers' inputs were reconnected. They are typed in from
# build/release_1_3/eco_patch/swept.txt, which flow/eco_patch.tcl writes, one name a line and in the same order, and
# 'make r13-swept-check' fails when the two lists differ.
except = ["u_refwin.a_ended*", "u_refwin.b_ended*", "u_ingest.push_cut*", "u_ingest.cut_end*",
    "hold381623",
    "u_ingest._09752_",
    "u_ingest._09753_",
    "u_ingest._09754_",
    "u_ingest._09755_",
    "u_ingest._09766_",
    "u_ingest._10304_",
    "u_ingest._10458_",
    "u_ingest._10460_",
    "u_ingest._10464_",
    "u_ingest._10469_",
    "u_ingest._10470_",
    "u_ingest._10473_",
    "u_ingest._10530_",
    "u_ingest._10559_",
    "u_ingest._10560_",
    "u_ingest._10561_",
    "u_ingest._10562_",
    "u_refwin._6745_",
    "u_refwin._6746_",
    "u_refwin._6747_",
    "u_refwin._6748_",
    "u_refwin._6749_",
    "u_refwin._6750_",
    "u_refwin._6751_",
    "u_refwin._6752_",
    "u_refwin._6753_",
    "u_refwin._6754_",
    "u_refwin._6755_",
    "u_refwin._6756_",
    "u_refwin._6757_",
    "u_refwin._6758_",
    "u_refwin._6759_",
    "u_refwin._6760_",
    "u_refwin._6816_",
    "u_refwin._6817_",
    "u_refwin._6818_",
    "u_refwin._6819_",
    "u_refwin._6820_",
    "u_refwin._6824_",
    "u_refwin._6825_",
    "u_refwin._6826_",
    "u_refwin._6827_",
    "u_refwin._6828_",
    "u_refwin._6829_",
    "u_refwin._6830_",
    "u_refwin._6831_",
    "u_refwin._6832_",
    "u_refwin._6833_",
    "u_refwin._6834_",
    "u_refwin._6835_",
    "u_refwin._6836_",
    "u_refwin._6837_",
    "u_refwin._6838_",
    "u_refwin._6839_",
    "u_refwin._6840_",
    "u_refwin._6841_",
    "u_refwin._6842_",
    "u_refwin._6843_",
    "u_refwin._6845_",
    "u_refwin._6847_",
    "u_refwin._6848_",
    "u_refwin._6849_",
    "load_slew260258",
    "load_slew272085",
    "load_slew272577",
    "load_slew272578",
    "load_slew274388",
    "load_slew274389",
    "load_slew363157",
    "u_ingest._08081_",
    "u_ingest._08233_",
    "u_ingest._08313_",
    "u_ingest._08315_",
    "u_ingest._09552_",
    "u_ingest._09751_",
    "u_ingest._10289_",
    "u_ingest._10303_",
    "u_ingest._10453_",
    "u_ingest._10457_",
    "u_ingest._10459_",
    "u_ingest._10461_",
    "remap298919",
    "u_ingest._10463_",
    "u_ingest._10465_",
    "u_refwin._6744_",
    "u_refwin._6815_",
    "u_refwin._6844_",
    "u_refwin._6846_",
    "load_slew270497",
    "load_slew273631",
    "remap298918",
    "u_ingest._07169_",
    "u_ingest._07172_",
    "u_ingest._08229_",
    "u_ingest._08255_",
    "u_ingest._09750_",
    "u_ingest._10288_",
    "u_ingest._10302_",
    "u_refwin._6743_",
    "u_refwin._6778_",
    "u_refwin._6814_",
    "u_refwin._6821_",
    "u_refwin._6823_",
    "load_slew258279",
    "load_slew265471",
    "load_slew272086",
    "remap298916",
    "remap298917",
    "u_ingest._08228_",
    "u_ingest._09569_",
    "u_ingest._10301_",
    "u_refwin._6822_",
    "u_ingest._09561_",
    "u_ingest._10300_",
    "u_refwin._6813_",
    "load_slew262654",
    "load_slew269380",
    "u_ingest._07241_",
    "u_ingest._08456_",
    "remap297533",
    "load_slew262653",
    "remap297532",
    "u_ingest._07240_",
    "u_ingest._08096_",
    "u_ingest._09175_",
    "remap302706",
    "remap302705",
    "u_ingest._07233_",
    "u_ingest._07236_",
    "u_ingest._07237_",
    "u_ingest._07238_",
    "u_ingest._07239_",
    "u_ingest._08462_",
    "u_ingest._09174_",
    "u_refwin._4590_",
    "load_slew261937",
    "load_slew265850",
    "remap296723",
    "remap297255",
    "remap297256",
    "u_ingest._07168_",
    "u_ingest._07173_",
    "u_ingest._07199_",
    "u_ingest._07232_",
    "u_ingest._07235_",
    "u_refwin._4457_",
    "u_refwin._4459_",
    "u_refwin._4474_",
    "u_refwin._4589_",
    "load_slew264957",
    "load_slew265848",
    "load_slew265849",
    "remap297254",
    "u_ingest._07231_",
    "u_ingest._07234_",
    "u_refwin._4458_",
    "u_refwin._4461_",
    "u_refwin._4463_",
    "remap296094",
    "u_refwin._4467_",
    "u_refwin._4470_",
    "u_refwin._4473_",
    "remap296142",
    "u_refwin._4487_",
    "u_refwin._4592_",
    "u_refwin._5678_",
    "load_slew265851",
    "remap296091",
    "remap296092",
    "remap296093",
    "u_ingest._07230_",
    "u_refwin._4365_",
    "u_refwin._4369_",
    "u_refwin._4370_",
    "u_refwin._4371_",
    "u_refwin._4460_",
    "u_refwin._4462_",
    "u_refwin._4466_",
    "u_refwin._4471_",
    "u_refwin._4472_",
    "u_refwin._4478_",
    "u_refwin._4480_",
    "u_refwin._4481_",
    "u_refwin._4483_",
    "u_refwin._4484_",
    "u_refwin._4486_",
    "u_refwin._4588_",
    "u_ingest._07170_",
    "u_ingest._07229_",
    "u_refwin._4366_",
    "u_refwin._4368_",
    "u_refwin._4372_",
    "u_refwin._4373_",
    "u_refwin._4374_",
    "u_refwin._4453_",
    "u_refwin._4464_",
    "u_refwin._4477_",
    "u_refwin._4479_",
    "u_refwin._4482_",
    "u_refwin._4593_",
    "u_refwin._4367_",
    "u_refwin._4454_"]
reason = "the ECO adds four registers as clock tree sinks and removes the gates that fed the old inputs of the changed registers"

# The ECO's goals, those of release 1.1 with room for the 203 swept gates
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 3000

# Planted faults that the bench must catch: the release 1.2 behaviour of both mends, and two faults of release 1.2
# (tests/cases/release_1_2/faults.txt and tests/cases/release_1_3/faults.txt list them all for 'make r13-bench-bad')
[[fault]]
patch = "tests/cases/release_1_3/refwin_commit_after_end.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/release_1_3/ingest_waiting_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/release_1_3/late_predictor.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/release_1_3/ref_one_more.patch"
fails = "bench"
