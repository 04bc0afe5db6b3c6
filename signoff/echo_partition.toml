include = "signoff/echo_partition.limits.toml"
design = "designs/echo_partition.json"

[files]
synth = "build/synth/echo_partition/echo_partition.v"
def = "build/flow/echo_partition/final.def"
gds = "build/flow/echo_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/echo_partition/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/echo_partition/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/echo_partition/capture.sdc"]

# PORTS
# The lockup latch at each chain's end passes its bit at the falling edge,
# so scan_out leaves the top 3 ns of the 10 ns period.
[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.0]

# Every other port is registered next to its pin, and the top takes 60% of
# the period on its side.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PARTITION BENCH
# The top's bench reaches the partition only through the load engine, which
# writes every shadow slot in order before a commit, and through the access
# logic, which sends no request that meets a reset. This bench drives the
# partition's own pins: reset values and out-of-order writes of the shadow
# sets, code accesses back to back, after idle gaps and around resets,
# requests presented during a reset, sums against its own reference at
# every ring phase, and BIST around resets.
[[extra_bench]]
top = "echo_partition_tb"
files = ["tests/echo_partition_tb.sv"]
plusargs = ["+test=shadow", "+test=code", "+test=playback", "+test=bist", "+test=reset_requests"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The partition is tested where it stands, so the top's memories are in the
# bench's files too and need their models.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into chains after the floorplan"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*_end"]
reason = "lockup latches at the end of every scan chain, so that the top's end flop on another branch of the tree takes each bit half a cycle later"

[[allow]]
what = "unread_input"
names = ["param_phase[0]", "param_phase[1]", "param_phase[2]", "param_phase[3]", "param_phase[4]", "param_phase[5]"]
reason = "the pattern phase crosses the port in its 16-bit table format, and the lanes use its top 10 bits, the resolution of the sine table"

# POWER
# The new base draws no more than release 1.1's partition did on the
# workload (28.28 mW, run SO13), so the block's total falls with the top's
# own share and no power moves into the partition.
[[goal]]
figure = "power_mw"
max = 28.28
