# Buru-TLAS top level: sign-off configuration
include = "signoff/buru_tlas.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/buru_tlas/1_synth.v"
odb = "build/buru_tlas/6_final.odb"
gds = "build/buru_tlas/6_final.gds"

# Scan ports: in func they only hold their chain ends, in shift they carry
# the 100 MHz chains
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Crossings between the core clock and the APB clock
# The resets are asserted at once and released through each domain's own two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset, released through the pclk reset synchronizer (Buru-TLAS design plan, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through the core, edge and tile reset synchronizers (Buru-TLAS design plan, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.cfg_valid", "u_apb_regs.request", "u_apb_regs.status_acknowledge", "u_apb_regs.status_request"]
reason = "four-phase handshake levels of the configuration and status transfers, each through a two-stage bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.commit_scene", "u_apb_regs.commit_enable", "u_apb_regs.commit_cluster"]
to = ["u_apb_regs.cfg_scene", "u_apb_regs.cfg_enable", "u_apb_regs.staged_cluster"]
reason = "committed set, loaded only while no transfer is open and a cycle before request rises, and taken on the synchronized request (the cluster id a cycle before the rest of the core copy)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_hold"]
to = ["u_apb_regs.status"]
reason = "status, held a cycle before status_request rises and until it falls, taken on the synchronized request; the request falls only after the acknowledge under a reset of either side, and the word is not reloaded during a core reset"

[[mode]]
name = "func"
sdc = ["flow/buru_tlas/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/buru_tlas/shift.sdc"]

# SRAM macros with their own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Hardened transform tile
[[macro]]
name = "xform_tile"
lef = "build/xform_tile/xform_tile.lef"
gds = "build/xform_tile/6_final.gds"
lib = { slow = "build/xform_tile/xform_tile_SS.lib", typical = "build/xform_tile/xform_tile_TT.lib", fast = "build/xform_tile/xform_tile_FF.lib" }

# Hand-off views, committed by make top-views-copy from the ones that make top-views writes
[[rebuilt]]
committed = "views/buru_tlas.lef"
built = "build/buru_tlas/buru_tlas.lef"

[[rebuilt]]
committed = "views/buru_tlas_*.lib"
built = "build/buru_tlas/buru_tlas_*.lib"

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Branches that no input reaches
[[coverage.exclude]]
module = "build_ctrl"
text = ["default: state <= IDLE"]
reason = "state takes only the five enumerated codes after its synchronous reset, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "build_ctrl"
text = ["if (job_ready) begin"]
reason = "job_ready is low only while the job queue is busy, from job_accept to job_done, and build_ctrl stays in RUN or FINISH for all of that time, so OFFER always sees job_ready high"

[[coverage.exclude]]
module = "scene_setup"
text = ["default: state <= IDLE"]
reason = "state takes only the 18 enumerated codes after its synchronous reset, so codes 18 to 31 never occur"

# Record bits with no field
[[allow]]
what = "unread_input"
names = [
  "rsp_data[608]", "rsp_data[609]", "rsp_data[610]", "rsp_data[611]", "rsp_data[612]", "rsp_data[613]", "rsp_data[614]", "rsp_data[615]",
  "rsp_data[616]", "rsp_data[617]", "rsp_data[618]", "rsp_data[619]", "rsp_data[620]", "rsp_data[621]", "rsp_data[622]", "rsp_data[623]",
  "rsp_data[624]", "rsp_data[625]", "rsp_data[626]", "rsp_data[627]", "rsp_data[628]", "rsp_data[629]", "rsp_data[630]", "rsp_data[631]",
  "rsp_data[632]", "rsp_data[633]", "rsp_data[634]", "rsp_data[635]", "rsp_data[636]", "rsp_data[637]", "rsp_data[638]", "rsp_data[639]",
  "rsp_data[640]", "rsp_data[641]", "rsp_data[642]", "rsp_data[643]", "rsp_data[644]", "rsp_data[645]", "rsp_data[646]", "rsp_data[647]",
  "rsp_data[648]", "rsp_data[649]", "rsp_data[650]", "rsp_data[651]", "rsp_data[652]", "rsp_data[653]", "rsp_data[654]", "rsp_data[655]",
  "rsp_data[656]", "rsp_data[657]", "rsp_data[658]", "rsp_data[659]", "rsp_data[660]", "rsp_data[661]", "rsp_data[662]", "rsp_data[663]",
  "rsp_data[664]", "rsp_data[665]", "rsp_data[666]", "rsp_data[667]", "rsp_data[668]", "rsp_data[669]", "rsp_data[670]", "rsp_data[671]",
  "rsp_data[672]", "rsp_data[673]", "rsp_data[674]", "rsp_data[675]", "rsp_data[676]", "rsp_data[677]", "rsp_data[678]", "rsp_data[679]",
  "rsp_data[680]", "rsp_data[681]", "rsp_data[682]", "rsp_data[683]", "rsp_data[684]", "rsp_data[685]", "rsp_data[686]", "rsp_data[687]",
  "rsp_data[688]", "rsp_data[689]", "rsp_data[690]", "rsp_data[691]", "rsp_data[692]", "rsp_data[693]", "rsp_data[694]", "rsp_data[695]",
  "rsp_data[696]", "rsp_data[697]", "rsp_data[698]", "rsp_data[699]", "rsp_data[700]", "rsp_data[701]", "rsp_data[702]", "rsp_data[703]",
  "rsp_data[704]", "rsp_data[705]", "rsp_data[706]", "rsp_data[707]", "rsp_data[708]", "rsp_data[709]", "rsp_data[710]", "rsp_data[711]",
  "rsp_data[712]", "rsp_data[713]", "rsp_data[714]", "rsp_data[715]", "rsp_data[716]", "rsp_data[717]", "rsp_data[718]", "rsp_data[719]",
  "rsp_data[720]", "rsp_data[721]", "rsp_data[722]", "rsp_data[723]", "rsp_data[724]", "rsp_data[725]", "rsp_data[726]", "rsp_data[727]",
  "rsp_data[728]", "rsp_data[729]", "rsp_data[730]", "rsp_data[731]", "rsp_data[732]", "rsp_data[733]", "rsp_data[734]", "rsp_data[735]",
  "rsp_data[736]", "rsp_data[737]", "rsp_data[738]", "rsp_data[739]", "rsp_data[740]", "rsp_data[741]", "rsp_data[742]", "rsp_data[743]",
  "rsp_data[744]", "rsp_data[745]", "rsp_data[746]", "rsp_data[747]", "rsp_data[748]", "rsp_data[749]", "rsp_data[750]", "rsp_data[751]",
  "rsp_data[752]", "rsp_data[753]", "rsp_data[754]", "rsp_data[755]", "rsp_data[756]", "rsp_data[757]", "rsp_data[758]", "rsp_data[759]",
  "rsp_data[760]", "rsp_data[761]", "rsp_data[762]", "rsp_data[763]", "rsp_data[764]", "rsp_data[765]", "rsp_data[766]", "rsp_data[767]",
  "rsp_data[768]", "rsp_data[769]", "rsp_data[770]", "rsp_data[771]", "rsp_data[772]", "rsp_data[773]", "rsp_data[774]", "rsp_data[775]",
  "rsp_data[776]", "rsp_data[777]", "rsp_data[778]", "rsp_data[779]", "rsp_data[780]", "rsp_data[781]", "rsp_data[782]", "rsp_data[783]",
  "rsp_data[784]", "rsp_data[785]", "rsp_data[786]", "rsp_data[787]", "rsp_data[788]", "rsp_data[789]", "rsp_data[790]", "rsp_data[791]",
  "rsp_data[792]", "rsp_data[793]", "rsp_data[794]", "rsp_data[795]", "rsp_data[796]", "rsp_data[797]", "rsp_data[798]", "rsp_data[799]",
  "rsp_data[800]", "rsp_data[801]", "rsp_data[802]", "rsp_data[803]", "rsp_data[804]", "rsp_data[805]", "rsp_data[806]", "rsp_data[807]",
  "rsp_data[808]", "rsp_data[809]", "rsp_data[810]", "rsp_data[811]", "rsp_data[812]", "rsp_data[813]", "rsp_data[814]", "rsp_data[815]",
  "rsp_data[816]", "rsp_data[817]", "rsp_data[818]", "rsp_data[819]", "rsp_data[820]", "rsp_data[821]", "rsp_data[822]", "rsp_data[823]",
  "rsp_data[824]", "rsp_data[825]", "rsp_data[826]", "rsp_data[827]", "rsp_data[828]", "rsp_data[829]", "rsp_data[830]", "rsp_data[831]",
  "rsp_data[832]", "rsp_data[833]", "rsp_data[834]", "rsp_data[835]", "rsp_data[836]", "rsp_data[837]", "rsp_data[838]", "rsp_data[839]",
  "rsp_data[840]", "rsp_data[841]", "rsp_data[842]", "rsp_data[843]", "rsp_data[844]", "rsp_data[845]", "rsp_data[846]", "rsp_data[847]",
  "rsp_data[848]", "rsp_data[849]", "rsp_data[850]", "rsp_data[851]", "rsp_data[852]", "rsp_data[853]", "rsp_data[854]", "rsp_data[855]",
  "rsp_data[856]", "rsp_data[857]", "rsp_data[858]", "rsp_data[859]", "rsp_data[860]", "rsp_data[861]", "rsp_data[862]", "rsp_data[863]",
  "rsp_data[864]", "rsp_data[865]", "rsp_data[866]", "rsp_data[867]", "rsp_data[868]", "rsp_data[869]", "rsp_data[870]", "rsp_data[871]",
  "rsp_data[872]", "rsp_data[873]", "rsp_data[874]", "rsp_data[875]", "rsp_data[876]", "rsp_data[877]", "rsp_data[878]", "rsp_data[879]",
  "rsp_data[880]", "rsp_data[881]", "rsp_data[882]", "rsp_data[883]", "rsp_data[884]", "rsp_data[885]", "rsp_data[886]", "rsp_data[887]",
  "rsp_data[888]", "rsp_data[889]", "rsp_data[890]", "rsp_data[891]", "rsp_data[892]", "rsp_data[893]", "rsp_data[894]", "rsp_data[895]",
  "rsp_data[896]", "rsp_data[897]", "rsp_data[898]", "rsp_data[899]", "rsp_data[900]", "rsp_data[901]", "rsp_data[902]", "rsp_data[903]",
  "rsp_data[904]", "rsp_data[905]", "rsp_data[906]", "rsp_data[907]", "rsp_data[908]", "rsp_data[909]", "rsp_data[910]", "rsp_data[911]",
  "rsp_data[912]", "rsp_data[913]", "rsp_data[914]", "rsp_data[915]", "rsp_data[916]", "rsp_data[917]", "rsp_data[918]", "rsp_data[919]",
  "rsp_data[920]", "rsp_data[921]", "rsp_data[922]", "rsp_data[923]", "rsp_data[924]", "rsp_data[925]", "rsp_data[926]", "rsp_data[927]",
  "rsp_data[928]", "rsp_data[929]", "rsp_data[930]", "rsp_data[931]", "rsp_data[932]", "rsp_data[933]", "rsp_data[934]", "rsp_data[935]",
  "rsp_data[936]", "rsp_data[937]", "rsp_data[938]", "rsp_data[939]", "rsp_data[940]", "rsp_data[941]", "rsp_data[942]", "rsp_data[943]",
  "rsp_data[944]", "rsp_data[945]", "rsp_data[946]", "rsp_data[947]", "rsp_data[948]", "rsp_data[949]", "rsp_data[950]", "rsp_data[951]",
  "rsp_data[952]", "rsp_data[953]", "rsp_data[954]", "rsp_data[955]", "rsp_data[956]", "rsp_data[957]", "rsp_data[958]", "rsp_data[959]",
  "rsp_data[960]", "rsp_data[961]", "rsp_data[962]", "rsp_data[963]", "rsp_data[964]", "rsp_data[965]", "rsp_data[966]", "rsp_data[967]",
  "rsp_data[968]", "rsp_data[969]", "rsp_data[970]", "rsp_data[971]", "rsp_data[972]", "rsp_data[973]", "rsp_data[974]", "rsp_data[975]",
  "rsp_data[976]", "rsp_data[977]", "rsp_data[978]", "rsp_data[979]", "rsp_data[980]", "rsp_data[981]", "rsp_data[982]", "rsp_data[983]",
  "rsp_data[984]", "rsp_data[985]", "rsp_data[986]", "rsp_data[987]", "rsp_data[988]", "rsp_data[989]", "rsp_data[990]", "rsp_data[991]",
  "rsp_data[992]", "rsp_data[993]", "rsp_data[994]", "rsp_data[995]", "rsp_data[996]", "rsp_data[997]", "rsp_data[998]", "rsp_data[999]",
  "rsp_data[1000]", "rsp_data[1001]", "rsp_data[1002]", "rsp_data[1003]", "rsp_data[1004]", "rsp_data[1005]", "rsp_data[1006]", "rsp_data[1007]",
  "rsp_data[1008]", "rsp_data[1009]", "rsp_data[1010]", "rsp_data[1011]", "rsp_data[1012]", "rsp_data[1013]", "rsp_data[1014]", "rsp_data[1015]",
  "rsp_data[1016]", "rsp_data[1017]", "rsp_data[1018]", "rsp_data[1019]", "rsp_data[1020]", "rsp_data[1021]", "rsp_data[1022]", "rsp_data[1023]",
]
reason = "an instance record holds its fields in bits 0 to 607 and bits 608 to 1023 carry no field, so the return port reads only rsp_data[607:0] (Buru-TLAS interface specification, Instance records)"

# Byte offset within a register
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32 bits wide at byte addresses and the completer ignores apb_addr[1:0] (Buru-TLAS interface specification, APB registers)"

# Timing views against the block's own port timing: one arc moved by 15 ps, one removed
[[fault]]
name = "model_arc_moved"
build = "tclsh tests/faults/model_arc.tcl shift build/buru_tlas/buru_tlas_FF.lib"
command = "make top-model-compare MODEL_CORNERS=FF"
says = "FF: setup ring_in_data[0] rise against clk rise: view"
needs = ["build/buru_tlas/buru_tlas_FF.lib", "build/timing/model_check/block_FF.tsv"]

[[fault]]
name = "model_arc_removed"
build = "tclsh tests/faults/model_arc.tcl drop build/buru_tlas/buru_tlas_FF.lib"
command = "make top-model-compare MODEL_CORNERS=FF"
says = "FF: arc missing from the view: clk rise -> ring_out_valid"
needs = ["build/buru_tlas/buru_tlas_FF.lib", "build/timing/model_check/block_FF.tsv"]

# Ring pin and pin order checks: one east ring pin of the abstract moved by one M6 track
# The messages are matched without the pin's offset, which moves whenever the floorplan spreads the ring pins again
[[fault]]
name = "ring_pin_moved"
build = '''perl -0pi -e 's/(PIN ring_out_data\[7\]\n.*?RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)/$1.($2+0.064).$3.($4+0.064)/se or die "no ring_out_data[7]\n"' build/buru_tlas/buru_tlas.lef'''
command = "make top-ring-pin-check"
says = "FAIL ring_out_data[7] at M6 offset"
needs = ["build/buru_tlas/buru_tlas.lef"]

[[fault]]
name = "pin_order_moved"
build = '''perl -0pi -e 's/(PIN ring_out_data\[7\]\n.*?RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)/$1.($2+0.064).$3.($4+0.064)/se or die "no ring_out_data[7]\n"' build/buru_tlas/buru_tlas.lef'''
command = "make top-pin-check"
says = "FAIL ring_out_data[7]: output,east,M6,"
needs = ["build/buru_tlas/buru_tlas.lef"]

# Crossbar check: an M7 pad in the abstract inside the stripe at x = 270.006 um
[[fault]]
name = "crossbar_stripe_obstructed"
build = '''perl -0pi -e 's/(\n    LAYER M7 ;\n)/$1     RECT  270.500 140.000 270.600 141.000 ;\n/ or die "no M7 obstruction\n"' build/buru_tlas/buru_tlas.lef'''
command = "make top-crossbar-check"
says = "stripe x = 270.006 to 271.806 um is obstructed by 1 shapes"
needs = ["build/buru_tlas/buru_tlas.lef", "build/buru_tlas/6_final.odb"]
