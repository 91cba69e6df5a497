include = ["signoff/fjc_top_long.limits.toml", "signoff/fjc_top_timing.toml", "signoff/fjc_top_shared.toml"]
design = "designs/fjc_top_long.json"

# The derivative's tiles are release 1.0's, signed off as they are.
[vars]
tile = "build/fjc_tile/views"
tile_gds = "build/fjc_tile/final.gds"
tile_report = "build/signoff/fjc_tile/report.json"

[files]
synth = "build/fjc_top_long/1_synth.v"
def = "build/fjc_top_long/final.def"
gds = "build/fjc_top_long/final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-addressed, so the byte address bits are ignored, and no register field lies above bit 13"

# OUTLINE
# The macro rows set the top region at 79.488 um (46 steps of the 1.728 um origin grid), and the
# die at 589.140 x 131.760 um = 77,625.1 um2 (plan, section Long-table derivative). The bound
# admits that width and not the next grid step (77,852.8 um2).
[[goal]]
figure = "die_area_um2"
max = 77700
