include = "signoff/mesarthim_ism.limits.toml"
design = "release_1_3/design.json"

# Release 1.4: the release 1.3 RTL laid out afresh by the release 1.0 flow
# The modes read the release 1.3 constraints, which give the aged corner's early side the kit's SS delays and time
# scan_en in shift.
[files]
synth = "build/release_1_4/synth/synth.v"
def = "build/release_1_4/trunk/final/final.def"
gds = "build/release_1_4/trunk/final/final.gds"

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
