include = ["signoff/kielder_mra.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/kielder_mra"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[power]
mode = "func"
workload = "test=workload"

# committed views against those that make views builds from the same layout
[[rebuilt]]
committed = "views/kielder_mra.lef"
built = "$build/package/kielder_mra.lef"

[[rebuilt]]
committed = "views/kielder_mra_*.lib"
built = "$build/package/kielder_mra_*.lib"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes between clock-tree branches"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[384]", "s_axis_tdata[385]", "s_axis_tdata[386]", "s_axis_tdata[387]", "s_axis_tdata[388]", "s_axis_tdata[389]", "s_axis_tdata[390]", "s_axis_tdata[391]",
  "s_axis_tdata[392]", "s_axis_tdata[393]", "s_axis_tdata[394]", "s_axis_tdata[395]", "s_axis_tdata[396]", "s_axis_tdata[397]", "s_axis_tdata[398]", "s_axis_tdata[399]",
  "s_axis_tdata[400]", "s_axis_tdata[401]", "s_axis_tdata[402]", "s_axis_tdata[403]", "s_axis_tdata[404]", "s_axis_tdata[405]", "s_axis_tdata[406]", "s_axis_tdata[407]",
  "s_axis_tdata[408]", "s_axis_tdata[409]", "s_axis_tdata[410]", "s_axis_tdata[411]", "s_axis_tdata[412]", "s_axis_tdata[413]", "s_axis_tdata[414]", "s_axis_tdata[415]",
  "s_axis_tdata[416]", "s_axis_tdata[417]", "s_axis_tdata[418]", "s_axis_tdata[419]", "s_axis_tdata[420]", "s_axis_tdata[421]", "s_axis_tdata[422]", "s_axis_tdata[423]",
  "s_axis_tdata[424]", "s_axis_tdata[425]", "s_axis_tdata[426]", "s_axis_tdata[427]", "s_axis_tdata[428]", "s_axis_tdata[429]", "s_axis_tdata[430]", "s_axis_tdata[431]",
  "s_axis_tdata[432]", "s_axis_tdata[433]", "s_axis_tdata[434]", "s_axis_tdata[435]", "s_axis_tdata[436]", "s_axis_tdata[437]", "s_axis_tdata[438]", "s_axis_tdata[439]",
  "s_axis_tdata[440]", "s_axis_tdata[441]", "s_axis_tdata[442]", "s_axis_tdata[443]", "s_axis_tdata[444]", "s_axis_tdata[445]", "s_axis_tdata[446]", "s_axis_tdata[447]",
  "s_axis_tdata[448]", "s_axis_tdata[449]", "s_axis_tdata[450]", "s_axis_tdata[451]", "s_axis_tdata[452]", "s_axis_tdata[453]", "s_axis_tdata[454]", "s_axis_tdata[455]",
  "s_axis_tdata[456]", "s_axis_tdata[457]", "s_axis_tdata[458]", "s_axis_tdata[459]", "s_axis_tdata[460]", "s_axis_tdata[461]", "s_axis_tdata[462]", "s_axis_tdata[463]",
  "s_axis_tdata[464]", "s_axis_tdata[465]", "s_axis_tdata[466]", "s_axis_tdata[467]", "s_axis_tdata[468]", "s_axis_tdata[469]", "s_axis_tdata[470]", "s_axis_tdata[471]",
  "s_axis_tdata[472]", "s_axis_tdata[473]", "s_axis_tdata[474]", "s_axis_tdata[475]", "s_axis_tdata[476]", "s_axis_tdata[477]", "s_axis_tdata[478]", "s_axis_tdata[479]",
  "s_axis_tdata[480]", "s_axis_tdata[481]", "s_axis_tdata[482]", "s_axis_tdata[483]", "s_axis_tdata[484]", "s_axis_tdata[485]", "s_axis_tdata[486]", "s_axis_tdata[487]",
  "s_axis_tdata[488]", "s_axis_tdata[489]", "s_axis_tdata[490]", "s_axis_tdata[491]", "s_axis_tdata[492]", "s_axis_tdata[493]", "s_axis_tdata[494]", "s_axis_tdata[495]",
  "s_axis_tdata[496]", "s_axis_tdata[497]", "s_axis_tdata[498]", "s_axis_tdata[499]", "s_axis_tdata[500]", "s_axis_tdata[501]", "s_axis_tdata[502]", "s_axis_tdata[503]",
  "s_axis_tdata[504]", "s_axis_tdata[505]", "s_axis_tdata[506]", "s_axis_tdata[507]", "s_axis_tdata[508]", "s_axis_tdata[509]", "s_axis_tdata[510]", "s_axis_tdata[511]"
]
reason = "the parser leaves descriptor bits 511 to 384 zero, and the block ignores them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asynchronous core reset into the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives the core reset directly"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; TMS is held high while it rises, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_controller.request_sync.async_in*"]
reason = "BIST request level from the TAP, registered in the TCK domain, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["jtag_tap.done_sync.async_in*"]
reason = "BIST done level from the core, registered in the core domain, into the TAP's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["lookup_pipeline.*bist_fail_reg", "bist_fail_address*"]
reason = "per-macro fail flags and first fail addresses; a core reset leaves them, and only the start of a run clears them, which needs a new request after the TAP's synchronized done has fallen, so they are stable while that done is high; the TAP captures them only with it"
