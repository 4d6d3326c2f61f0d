# Sign-off settings that the released design and its ECOs share: platform, modes, macros, inserted
# scan, allowed structure, crossings and the power workload.
# The shift-mode constraint audit at SS ran past the default time-out on the whole run (90,000 cells).
patience = 3

# axi_clk is core_clk divided by two outside the block, so the two keep a fixed phase. Their paths
# are timed as synchronous, against the arrival window that the constraints give axi_clk.
related_clocks = [["axi_clk", "core_clk"]]

[platform]
lef = [
  "build/kit/tech.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other, added by the scan stitching"

[[allow]]
what = "constant_output"
names = [
  "out_desc[648]", "out_desc[651]", "out_desc[652]", "out_desc[653]", "out_desc[654]",
  "out_desc[655]", "out_desc[656]", "out_desc[657]", "out_desc[659]", "out_desc[660]",
  "out_desc[661]", "out_desc[662]", "out_desc[663]", "out_desc[666]", "out_desc[667]",
  "out_desc[668]", "out_desc[669]", "out_desc[670]", "out_desc[671]", "out_desc[674]",
  "out_desc[675]", "out_desc[676]", "out_desc[677]", "out_desc[678]", "out_desc[679]"
]
reason = "upper bits of srh_hdr_ext_len, srh_routing_type, srh_segments_left and srh_last_entry, which the values 2 * (C - 1), 4, C - 1 and C - 2 for C of at most 4 never reach (waterfall-bsid interface, Descriptor format)"

[[allow]]
what = "constant_output"
names = [
  "out_desc[797]", "out_desc[798]", "out_desc[799]", "out_desc[800]", "out_desc[801]",
  "out_desc[802]", "out_desc[803]", "out_desc[804]", "out_desc[805]", "out_desc[806]",
  "out_desc[807]", "out_desc[808]", "out_desc[809]", "out_desc[810]", "out_desc[811]",
  "out_desc[812]", "out_desc[813]", "out_desc[814]", "out_desc[815]", "out_desc[816]",
  "out_desc[817]", "out_desc[818]", "out_desc[819]", "out_desc[820]", "out_desc[821]",
  "out_desc[822]", "out_desc[823]", "out_desc[824]", "out_desc[825]", "out_desc[826]",
  "out_desc[827]", "out_desc[828]", "out_desc[829]", "out_desc[830]", "out_desc[831]",
  "out_desc[832]", "out_desc[833]", "out_desc[834]", "out_desc[835]", "out_desc[836]",
  "out_desc[837]", "out_desc[838]", "out_desc[839]", "out_desc[840]", "out_desc[841]",
  "out_desc[842]", "out_desc[843]", "out_desc[844]", "out_desc[845]", "out_desc[846]",
  "out_desc[847]", "out_desc[848]", "out_desc[849]", "out_desc[850]", "out_desc[851]",
  "out_desc[852]", "out_desc[853]", "out_desc[854]", "out_desc[855]", "out_desc[856]",
  "out_desc[857]", "out_desc[858]", "out_desc[859]", "out_desc[860]", "out_desc[861]",
  "out_desc[862]", "out_desc[863]", "out_desc[864]", "out_desc[865]", "out_desc[866]",
  "out_desc[867]", "out_desc[868]", "out_desc[869]", "out_desc[870]", "out_desc[871]",
  "out_desc[872]", "out_desc[873]", "out_desc[874]", "out_desc[875]", "out_desc[876]",
  "out_desc[877]", "out_desc[878]", "out_desc[879]", "out_desc[880]", "out_desc[881]",
  "out_desc[882]", "out_desc[883]", "out_desc[884]", "out_desc[885]", "out_desc[886]",
  "out_desc[887]", "out_desc[888]", "out_desc[889]", "out_desc[890]", "out_desc[891]",
  "out_desc[892]", "out_desc[893]", "out_desc[894]", "out_desc[895]", "out_desc[896]",
  "out_desc[897]", "out_desc[898]", "out_desc[899]", "out_desc[900]", "out_desc[901]",
  "out_desc[902]", "out_desc[903]", "out_desc[904]", "out_desc[905]", "out_desc[906]",
  "out_desc[907]", "out_desc[908]", "out_desc[909]", "out_desc[910]", "out_desc[911]",
  "out_desc[912]", "out_desc[913]", "out_desc[914]", "out_desc[915]", "out_desc[916]",
  "out_desc[917]", "out_desc[918]", "out_desc[919]", "out_desc[920]", "out_desc[921]",
  "out_desc[922]", "out_desc[923]", "out_desc[924]", "out_desc[925]", "out_desc[926]",
  "out_desc[927]", "out_desc[928]", "out_desc[929]", "out_desc[930]", "out_desc[931]",
  "out_desc[932]", "out_desc[933]", "out_desc[934]", "out_desc[935]", "out_desc[936]",
  "out_desc[937]", "out_desc[938]", "out_desc[939]", "out_desc[940]", "out_desc[941]",
  "out_desc[942]", "out_desc[943]", "out_desc[944]", "out_desc[945]", "out_desc[946]",
  "out_desc[947]", "out_desc[948]", "out_desc[949]", "out_desc[950]", "out_desc[951]",
  "out_desc[952]", "out_desc[953]", "out_desc[954]", "out_desc[955]", "out_desc[956]",
  "out_desc[957]", "out_desc[958]", "out_desc[959]", "out_desc[960]", "out_desc[961]",
  "out_desc[962]", "out_desc[963]", "out_desc[964]", "out_desc[965]", "out_desc[966]",
  "out_desc[967]", "out_desc[968]", "out_desc[969]", "out_desc[970]", "out_desc[971]",
  "out_desc[972]", "out_desc[973]", "out_desc[974]", "out_desc[975]", "out_desc[976]",
  "out_desc[977]", "out_desc[978]", "out_desc[979]", "out_desc[980]", "out_desc[981]",
  "out_desc[982]", "out_desc[983]", "out_desc[984]", "out_desc[985]", "out_desc[986]",
  "out_desc[987]", "out_desc[988]", "out_desc[989]", "out_desc[990]", "out_desc[991]",
  "out_desc[992]", "out_desc[993]", "out_desc[994]", "out_desc[995]", "out_desc[996]",
  "out_desc[997]", "out_desc[998]", "out_desc[999]", "out_desc[1000]", "out_desc[1001]",
  "out_desc[1002]", "out_desc[1003]", "out_desc[1004]", "out_desc[1005]", "out_desc[1006]",
  "out_desc[1007]", "out_desc[1008]", "out_desc[1009]", "out_desc[1010]", "out_desc[1011]",
  "out_desc[1012]", "out_desc[1013]", "out_desc[1014]", "out_desc[1015]", "out_desc[1016]",
  "out_desc[1017]", "out_desc[1018]", "out_desc[1019]", "out_desc[1020]", "out_desc[1021]",
  "out_desc[1022]", "out_desc[1023]"
]
reason = "reserved descriptor bits 1023:797, driven as zero (waterfall-bsid interface, Descriptor format)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always zero (waterfall-bsid interface, Control registers)"

[[allow]]
what = "unread_input"
names = [
  "in_header[644]", "in_header[645]", "in_header[646]", "in_header[647]", "in_header[648]",
  "in_header[649]", "in_header[650]", "in_header[651]", "in_header[652]", "in_header[653]",
  "in_header[654]", "in_header[655]", "in_header[656]", "in_header[657]", "in_header[658]",
  "in_header[659]", "in_header[660]", "in_header[661]", "in_header[662]", "in_header[663]",
  "in_header[664]", "in_header[665]", "in_header[666]", "in_header[667]", "in_header[668]",
  "in_header[669]", "in_header[670]", "in_header[671]", "in_header[672]", "in_header[673]",
  "in_header[674]", "in_header[675]", "in_header[676]", "in_header[677]", "in_header[678]",
  "in_header[679]", "in_header[680]", "in_header[681]", "in_header[682]", "in_header[683]",
  "in_header[684]", "in_header[685]", "in_header[686]", "in_header[687]", "in_header[688]",
  "in_header[689]", "in_header[690]", "in_header[691]", "in_header[692]", "in_header[693]",
  "in_header[694]", "in_header[695]", "in_header[696]", "in_header[697]", "in_header[698]",
  "in_header[699]", "in_header[700]", "in_header[701]", "in_header[702]", "in_header[703]",
  "in_header[704]", "in_header[705]", "in_header[706]", "in_header[707]", "in_header[708]",
  "in_header[709]", "in_header[710]", "in_header[711]", "in_header[712]", "in_header[713]",
  "in_header[714]", "in_header[715]", "in_header[716]", "in_header[717]", "in_header[718]",
  "in_header[719]", "in_header[720]", "in_header[721]", "in_header[722]", "in_header[723]",
  "in_header[724]", "in_header[725]", "in_header[726]", "in_header[727]", "in_header[728]",
  "in_header[729]", "in_header[730]", "in_header[731]", "in_header[732]", "in_header[733]",
  "in_header[734]", "in_header[735]", "in_header[736]", "in_header[737]", "in_header[738]",
  "in_header[739]", "in_header[740]", "in_header[741]", "in_header[742]", "in_header[743]",
  "in_header[744]", "in_header[745]", "in_header[746]", "in_header[747]", "in_header[748]",
  "in_header[749]", "in_header[750]", "in_header[751]", "in_header[752]", "in_header[753]",
  "in_header[754]", "in_header[755]", "in_header[756]", "in_header[757]", "in_header[758]",
  "in_header[759]", "in_header[760]", "in_header[761]", "in_header[762]", "in_header[763]",
  "in_header[764]", "in_header[765]", "in_header[766]", "in_header[767]"
]
reason = "reserved header bits 767:644, ignored (waterfall-bsid interface, Header format)"

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchronizer (waterfall-bsid interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin into its two-flop synchronizer (waterfall-bsid interface, Resets)"

# Power

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
