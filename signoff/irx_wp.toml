# ============================================================================
# irx_wp.toml  Sign-off configuration of irx revision B
# ============================================================================

include  = "signoff/irx.limits.toml"
name     = "irx_wp"
design   = "build/irx_wp/src/design.json"
patience = 2

[files]
synth = "build/irx_wp/1_synth.v"
def   = "build/irx_wp/8_wp.def"
gds   = "build/irx_wp/8_wp.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/irx/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision B, with the repairs of release 1.5, is an ECO on the final layout of release 1.3, so that layout's ports, pins, outline, placement and clock tree stay. Excepted are the start cells that the ECO removes once nothing reads them (build/irx_wp/reports/eco_wp_removed.txt): gates of the old cones, the 66 registers of the response builder's output register, and the buffers of scan paths that the chain repair bypasses. The 66 removed registers and the 16 WP registers, new sinks of their windows' existing clock gates, are the clock tree's changed sinks"
# Removed by the ECO stage, written by flow/frozen_except.py from build/irx_wp/reports/eco_wp_removed.txt
except = [
  "_035493_", "_035494_", "_035764_", "_035765_",
  "_035766_", "_035768_", "_035769_", "_035770_",
  "_035772_", "_035773_", "_035774_", "_035775_",
  "_035776_", "_035777_", "_035780_", "_035781_",
  "_035782_", "_035783_", "_035784_", "_035785_",
  "_035786_", "_035787_", "_035796_", "_035797_",
  "_035807_", "_035808_", "_035816_", "_035817_",
  "_035829_", "_035830_", "_035831_", "_035833_",
  "_035835_", "_035840_", "_035841_", "_035842_",
  "_035843_", "_035844_", "_035845_", "_035846_",
  "_035847_", "_035848_", "_035849_", "_035850_",
  "_035851_", "_035852_", "_036019_", "_036063_",
  "_036085_", "_036086_", "_036091_", "_036092_",
  "_036129_", "_036130_", "_036131_", "_036132_",
  "_036944_", "_036945_", "_036947_", "_036949_",
  "_036953_", "_036956_", "_036957_", "_036958_",
  "_040481_", "_040483_", "_040485_", "_053974_",
  "_053975_", "_053976_", "_053977_", "_053978_",
  "_053982_", "_053985_", "_053986_", "_053988_",
  "_053989_", "_053993_", "_053994_", "_053997_",
  "_053998_", "_054001_", "_054002_", "_054003_",
  "_054004_", "_054005_", "_054008_", "_054009_",
  "_056809_", "_056810_", "_056811_", "_056812_",
  "_056813_", "_056814_", "_056815_", "_056816_",
  "_056817_", "_056818_", "_056819_", "_056820_",
  "_056821_", "_056822_", "_056823_", "_056825_",
  "_056826_", "_056827_", "_056828_", "_056829_",
  "_056832_", "_056833_", "_056864_", "_056868_",
  "_056876_", "_056883_", "_056892_", "_056897_",
  "_056898_", "_056900_", "_056908_", "_056909_",
  "_056917_", "_056923_", "_056928_", "_056934_",
  "_056935_", "_056936_", "_056938_", "_056940_",
  "_056942_", "_056945_", "_056946_", "_056951_",
  "_056952_", "_056953_", "_056971_", "_056986_",
  "_057010_", "_057027_", "_057044_", "_057061_",
  "_057078_", "_057092_", "_057109_", "_057126_",
  "_057143_", "_057158_", "_057175_", "_057192_",
  "_057209_", "_057226_", "_057243_", "_057260_",
  "_057277_", "_057294_", "_057311_", "_057328_",
  "_057345_", "_057362_", "_057395_", "_057412_",
  "_057429_", "_057446_", "_057449_", "_057452_",
  "_057453_", "_057454_", "_057455_", "_057456_",
  "_057457_", "_057458_", "_057459_", "_057460_",
  "_057461_", "_057465_", "_057466_", "_057467_",
  "_057469_", "_057472_", "_057475_", "_057476_",
  "_057477_", "_057478_", "_057479_", "_057480_",
  "_057481_", "_057482_", "_057483_", "_057484_",
  "_057485_", "_057486_", "_057489_", "_057492_",
  "_057493_", "_057494_", "_057495_", "_057496_",
  "_057497_", "_057498_", "_057499_", "_057500_",
  "_057501_", "_057502_", "_057503_", "_057520_",
  "_057523_", "_057526_", "_057527_", "_057528_",
  "_057529_", "_057530_", "_057531_", "_057532_",
  "_057533_", "_057534_", "_057535_", "_057536_",
  "_057537_", "_057538_", "_057539_", "_057540_",
  "_057541_", "_057542_", "_057543_", "_057544_",
  "_057545_", "_057546_", "_057547_", "_057548_",
  "_057549_", "_057550_", "_057551_", "_057552_",
  "_057553_", "_057554_", "_057555_", "_057556_",
  "_057557_", "_057558_", "_057559_", "_057560_",
  "_057561_", "_057562_", "_057563_", "_057564_",
  "_057565_", "_057566_", "_057567_", "_057568_",
  "_057569_", "_057570_", "_057571_", "_057572_",
  "_057573_", "_057574_", "_057575_", "_057578_",
  "_057579_", "_057580_", "_057581_", "_057582_",
  "_057585_", "_057588_", "_057589_", "_057590_",
  "_057591_", "_057592_", "_057593_", "_057594_",
  "_057595_", "_057596_", "_057597_", "_057598_",
  "_057599_", "_057600_", "_057601_", "_057602_",
  "_057603_", "_057604_", "_057605_", "_057606_",
  "_057607_", "_057608_", "_057611_", "_057614_",
  "_057615_", "_057616_", "_057617_", "_057618_",
  "_057619_", "_057620_", "_057621_", "_057622_",
  "_057623_", "_057624_", "_057625_", "_057626_",
  "_057627_", "_057628_", "_057629_", "_057630_",
  "_057631_", "_057632_", "_057633_", "_057634_",
  "_057637_", "_057640_", "_057641_", "_057642_",
  "_057643_", "_057644_", "_057645_", "_057646_",
  "_057647_", "_057648_", "_057649_", "_057650_",
  "_057651_", "_057652_", "_057653_", "_057654_",
  "_057655_", "_057656_", "_057657_", "_057658_",
  "_057659_", "_057660_", "_057663_", "_057665_",
  "_057666_", "_057667_", "_057668_", "_057669_",
  "_057671_", "_057672_", "_057673_", "_057674_",
  "_057675_", "_057676_", "_057677_", "_057678_",
  "_057679_", "_057680_", "_057681_", "_057682_",
  "_057683_", "_057684_", "_057685_", "_057686_",
  "_057689_", "_057692_", "_057693_", "_057694_",
  "_057695_", "_057696_", "_057697_", "_057698_",
  "_057699_", "_057700_", "_057701_", "_057702_",
  "_057703_", "_057704_", "_057705_", "_057706_",
  "_057707_", "_057708_", "_057709_", "_057710_",
  "_057711_", "_057712_", "_057713_", "_057714_",
  "_057715_", "_057716_", "_057717_", "_057718_",
  "_057719_", "_057720_", "_057721_", "_057722_",
  "_057725_", "_057726_", "_057727_", "_057728_",
  "_057729_", "_057730_", "_057731_", "_057732_",
  "_057733_", "_057734_", "_057735_", "_057736_",
  "_057737_", "_057738_", "_057739_", "_057756_",
  "_057762_", "_057764_", "_057783_", "_057784_",
  "_057785_", "_057786_", "_057787_", "_057788_",
  "_057789_", "_057790_", "_057791_", "_057792_",
  "_057793_", "_057794_", "_057795_", "_057796_",
  "_057797_", "_057798_", "_057799_", "_057806_",
  "_057807_", "_057808_", "_057809_", "_057810_",
  "_057811_", "_057812_", "_057813_", "_057814_",
  "_057815_", "_057816_", "_057817_", "_057818_",
  "_057819_", "_057836_", "_057853_", "_057870_",
  "_057885_", "_057889_", "_057903_", "_057904_",
  "_057910_", "_057911_", "_057912_", "_057913_",
  "_057916_", "_057917_", "_057918_", "_057919_",
  "_057920_", "_057921_", "_057922_", "_057940_",
  "_057944_", "_057945_", "_057946_", "_057947_",
  "_057950_", "_057951_", "_057952_", "_057953_",
  "_057954_", "_057955_", "_057956_", "_057957_",
  "_057963_", "_057964_", "_057965_", "_057967_",
  "_057968_", "_057969_", "_057970_", "_057974_",
  "_057975_", "_057976_", "_057977_", "_057978_",
  "_057979_", "_057980_", "_057981_", "_057982_",
  "_057983_", "_057984_", "_057985_", "_057988_",
  "_057989_", "_057990_", "_057993_", "_057994_",
  "_057995_", "_057996_", "_057997_", "_057998_",
  "_057999_", "_058000_", "_058001_", "_058002_",
  "_058003_", "_058004_", "_058005_", "_058008_",
  "_058009_", "_058010_", "_058013_", "_058016_",
  "_058017_", "_058018_", "_058019_", "_058020_",
  "_058021_", "_058022_", "_058023_", "_058024_",
  "_058025_", "_058026_", "_058027_", "_058028_",
  "_058029_", "_058030_", "_058031_", "_058032_",
  "_058033_", "_058034_", "_058035_", "_058038_",
  "_058039_", "_058040_", "_058043_", "_058046_",
  "_058047_", "_058048_", "_058049_", "_058050_",
  "_058051_", "_058052_", "_058053_", "_058054_",
  "_058055_", "_058056_", "_058057_", "_058058_",
  "_058059_", "_058060_", "_058061_", "_058062_",
  "_058063_", "_058064_", "_058065_", "_058068_",
  "_058069_", "_058070_", "_058073_", "_058074_",
  "_058075_", "_058076_", "_058077_", "_058078_",
  "_058079_", "_058080_", "_058081_", "_058082_",
  "_058083_", "_058084_", "_058085_", "_058088_",
  "_058089_", "_058090_", "_058091_", "_058092_",
  "_058093_", "_058094_", "_058095_", "_058096_",
  "_058097_", "_058098_", "_058099_", "_058100_",
  "_058101_", "_058102_", "_058103_", "_058104_",
  "_058105_", "_058106_", "_058107_", "_058108_",
  "_058109_", "_058110_", "_058111_", "_058112_",
  "_058115_", "_058116_", "_058117_", "_058118_",
  "_058121_", "_058122_", "_058123_", "_058124_",
  "_058125_", "_058126_", "_058127_", "_058128_",
  "_058129_", "_058130_", "_058131_", "_058132_",
  "_058133_", "_058134_", "_058135_", "_058136_",
  "_058137_", "_058138_", "_058139_", "_058140_",
  "_058141_", "_058142_", "_058143_", "_058144_",
  "_058145_", "_062430_", "_062431_", "_062432_",
  "_062433_", "_062434_", "_062439_", "_062442_",
  "_062443_", "_064355_", "_064356_", "_064357_",
  "_064358_", "_064584_", "_064592_", "_064593_",
  "hold23002", "hold23054", "hold24033", "hold24098",
  "load_slew18036", "load_slew18038", "load_slew18041", "load_slew18052",
  "load_slew18055", "load_slew18068", "load_slew23234", "rebuffer10012",
  "rebuffer10013", "rebuffer10014", "rebuffer10015", "rebuffer10016",
  "rebuffer10017", "rebuffer10018", "rebuffer10019", "rebuffer10020",
  "rebuffer10021", "rebuffer10022", "rebuffer10024", "rebuffer10025",
  "rebuffer10028", "rebuffer10029", "rebuffer10030", "rebuffer10031",
  "rebuffer10032", "rebuffer10033", "rebuffer10034", "rebuffer10035",
  "rebuffer10036", "rebuffer10037", "rebuffer10038", "rebuffer10039",
  "rebuffer10040", "rebuffer10041", "rebuffer10042", "rebuffer10057",
  "rebuffer10142", "rebuffer10144", "rebuffer10146", "rebuffer10147",
  "rebuffer10151", "rebuffer10154", "rebuffer10155", "rebuffer10158",
  "rebuffer10159", "rebuffer10160", "rebuffer10161", "rebuffer10162",
  "rebuffer10163", "rebuffer10164", "rebuffer10378", "rebuffer10586",
  "rebuffer10588", "rebuffer10598", "rebuffer10603", "rebuffer10604",
  "rebuffer10607", "rebuffer10608", "rebuffer10609", "rebuffer10610",
  "rebuffer10616", "rebuffer10732", "rebuffer14680", "rebuffer14741",
  "rebuffer14806", "rebuffer14850", "rebuffer14851", "rebuffer14878",
  "rebuffer14887", "rebuffer16690", "rebuffer16694", "rebuffer16695",
  "rebuffer16720", "rebuffer16721", "rebuffer16756", "rebuffer16757",
  "rebuffer16759", "rebuffer16761", "rebuffer16763", "rebuffer16764",
  "rebuffer16765", "rebuffer16799", "rebuffer16804", "rebuffer16807",
  "rebuffer16808", "rebuffer16809", "rebuffer16810", "rebuffer16811",
  "rebuffer16812", "rebuffer16840", "rebuffer16841", "rebuffer16842",
  "rebuffer16843", "rebuffer16844", "rebuffer16888", "rebuffer16910",
  "rebuffer17205", "rebuffer17206", "rebuffer18271", "rebuffer19353",
  "rebuffer19355", "rebuffer19356", "rebuffer19392", "rebuffer19506",
  "rebuffer19507", "rebuffer19537", "rebuffer19538", "rebuffer19593",
  "rebuffer19678", "rebuffer20475", "rebuffer20487", "rebuffer20491",
  "rebuffer20803", "rebuffer7264", "rebuffer7304", "rebuffer7337",
  "rebuffer8078", "rebuffer8379", "rebuffer8508", "rebuffer8803",
  "rebuffer8806", "rebuffer8810", "rebuffer8811", "rebuffer8861",
  "rebuffer8862", "rebuffer8992", "rebuffer9064", "rebuffer9069",
  "rebuffer9338", "rebuffer9340", "rebuffer9341", "rebuffer9342",
  "rebuffer9344", "rebuffer9345", "rebuffer9348", "rebuffer9350",
  "rebuffer9351", "rebuffer9352", "rebuffer9353", "rebuffer9355",
  "rebuffer9356", "rebuffer9357", "rebuffer9441", "rebuffer9442",
  "rebuffer9443", "rebuffer9444", "rebuffer9674", "rebuffer9675",
  "rebuffer9733", "rebuffer9735", "rebuffer9736", "rebuffer9737",
  "rebuffer9738", "rebuffer9780", "rebuffer9781", "rebuffer9784",
  "rebuffer9785", "rebuffer9786", "rebuffer9787", "rebuffer9788",
  "rebuffer9789", "rebuffer9790", "rebuffer9791", "rebuffer9792",
  "rebuffer9793", "rebuffer9795", "rebuffer9796", "rebuffer9797",
  "rebuffer9798", "rebuffer9799", "rebuffer9800", "rebuffer9814",
  "rebuffer9815", "rebuffer9816", "rebuffer9817", "rebuffer9818",
  "rebuffer9819", "rebuffer9820", "rebuffer9821", "rebuffer9822",
  "rebuffer9823", "rebuffer9840", "rebuffer9841", "remap20185",
  "remap20224", "remap20225", "remap20244", "remap20245",
  "remap20576", "remap20577", "remap20625", "remap21339",
  "respond.out_data[0]$_DFFE_PP_", "respond.out_data[10]$_DFFE_PP_", "respond.out_data[11]$_DFFE_PP_", "respond.out_data[12]$_DFFE_PP_",
  "respond.out_data[13]$_DFFE_PP_", "respond.out_data[14]$_DFFE_PP_", "respond.out_data[15]$_DFFE_PP_", "respond.out_data[16]$_DFFE_PP_",
  "respond.out_data[17]$_DFFE_PP_", "respond.out_data[18]$_DFFE_PP_", "respond.out_data[19]$_DFFE_PP_", "respond.out_data[1]$_DFFE_PP_",
  "respond.out_data[20]$_DFFE_PP_", "respond.out_data[21]$_DFFE_PP_", "respond.out_data[22]$_DFFE_PP_", "respond.out_data[23]$_DFFE_PP_",
  "respond.out_data[24]$_DFFE_PP_", "respond.out_data[25]$_DFFE_PP_", "respond.out_data[26]$_DFFE_PP_", "respond.out_data[27]$_DFFE_PP_",
  "respond.out_data[28]$_DFFE_PP_", "respond.out_data[29]$_DFFE_PP_", "respond.out_data[2]$_DFFE_PP_", "respond.out_data[30]$_DFFE_PP_",
  "respond.out_data[31]$_DFFE_PP_", "respond.out_data[32]$_DFFE_PP_", "respond.out_data[33]$_DFFE_PP_", "respond.out_data[34]$_DFFE_PP_",
  "respond.out_data[35]$_DFFE_PP_", "respond.out_data[36]$_DFFE_PP_", "respond.out_data[37]$_DFFE_PP_", "respond.out_data[38]$_DFFE_PP_",
  "respond.out_data[39]$_DFFE_PP_", "respond.out_data[3]$_DFFE_PP_", "respond.out_data[40]$_DFFE_PP_", "respond.out_data[41]$_DFFE_PP_",
  "respond.out_data[42]$_DFFE_PP_", "respond.out_data[43]$_DFFE_PP_", "respond.out_data[44]$_DFFE_PP_", "respond.out_data[45]$_DFFE_PP_",
  "respond.out_data[46]$_DFFE_PP_", "respond.out_data[47]$_DFFE_PP_", "respond.out_data[48]$_DFFE_PP_", "respond.out_data[49]$_DFFE_PP_",
  "respond.out_data[4]$_DFFE_PP_", "respond.out_data[50]$_DFFE_PP_", "respond.out_data[51]$_DFFE_PP_", "respond.out_data[52]$_DFFE_PP_",
  "respond.out_data[53]$_DFFE_PP_", "respond.out_data[54]$_DFFE_PP_", "respond.out_data[55]$_DFFE_PP_", "respond.out_data[56]$_DFFE_PP_",
  "respond.out_data[57]$_DFFE_PP_", "respond.out_data[58]$_DFFE_PP_", "respond.out_data[59]$_DFFE_PP_", "respond.out_data[5]$_DFFE_PP_",
  "respond.out_data[60]$_DFFE_PP_", "respond.out_data[61]$_DFFE_PP_", "respond.out_data[62]$_DFFE_PP_", "respond.out_data[63]$_DFFE_PP_",
  "respond.out_data[6]$_DFFE_PP_", "respond.out_data[7]$_DFFE_PP_", "respond.out_data[8]$_DFFE_PP_", "respond.out_data[9]$_DFFE_PP_",
  "respond.out_last$_DFF_PP0_", "respond.out_valid$_DFF_PP0_", "window.window*.protect$_DFFE_PP0P_", "clock_leaf_536",
]
# End of the removed cells

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout views carry the antenna gate area that the kit's LEF lacks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip top joins each met5 strap only at its west and east ends, 10.12 um
# inside the die edges, so the drop is analysed from there and not with the
# whole strap held ideal. The points follow the strap offsets of the power
# grid settings.
[power]
sources.VPWR = [
  ["met5",   10.92,   24.48], ["met5", 5640.18,   24.48],
  ["met5",   10.92,   51.68], ["met5", 5640.18,   51.68],
  ["met5",   10.92,   78.88], ["met5", 5640.18,   78.88],
  ["met5",   10.92,  106.08], ["met5", 5640.18,  106.08],
  ["met5",   10.92,  133.28], ["met5", 5640.18,  133.28],
  ["met5",   10.92,  160.48], ["met5", 5640.18,  160.48],
  ["met5",   10.92,  187.68], ["met5", 5640.18,  187.68],
  ["met5",   10.92,  214.88], ["met5", 5640.18,  214.88],
  ["met5",   10.92,  242.08], ["met5", 5640.18,  242.08],
  ["met5",   10.92,  269.28], ["met5", 5640.18,  269.28],
  ["met5",   10.92,  296.48], ["met5", 5640.18,  296.48],
  ["met5",   10.92,  323.68], ["met5", 5640.18,  323.68],
  ["met5",   10.92,  350.88], ["met5", 5640.18,  350.88],
  ["met5",   10.92,  378.08], ["met5", 5640.18,  378.08],
  ["met5",   10.92,  405.28], ["met5", 5640.18,  405.28],
  ["met5",   10.92,  432.48], ["met5", 5640.18,  432.48],
  ["met5",   10.92,  459.68], ["met5", 5640.18,  459.68],
  ["met5",   10.92,  486.88], ["met5", 5640.18,  486.88],
  ["met5",   10.92,  514.08], ["met5", 5640.18,  514.08],
  ["met5",   10.92,  541.28], ["met5", 5640.18,  541.28],
  ["met5",   10.92,  565.33], ["met5", 5640.18,  565.33],
  ["met5",   10.92,  595.68], ["met5", 5640.18,  595.68],
  ["met5",   10.92,  622.88], ["met5", 5640.18,  622.88],
  ["met5",   10.92,  650.08], ["met5", 5640.18,  650.08],
  ["met5",   10.92,  677.28], ["met5", 5640.18,  677.28],
  ["met5",   10.92,  704.48], ["met5", 5640.18,  704.48],
  ["met5",   10.92,  731.68], ["met5", 5640.18,  731.68],
  ["met5",   10.92,  768.65], ["met5", 5640.18,  768.65],
  ["met5",   10.92,  786.08], ["met5", 5640.18,  786.08],
  ["met5",   10.92,  813.28], ["met5", 5640.18,  813.28],
  ["met5",   10.92,  840.48], ["met5", 5640.18,  840.48],
  ["met5",   10.92,  867.68], ["met5", 5640.18,  867.68],
  ["met5",   10.92,  894.88], ["met5", 5640.18,  894.88],
  ["met5",   10.92,  922.08], ["met5", 5640.18,  922.08],
  ["met5",   10.92,  949.28], ["met5", 5640.18,  949.28],
  ["met5",   10.92,  976.48], ["met5", 5640.18,  976.48],
  ["met5",   10.92, 1003.68], ["met5", 5640.18, 1003.68],
  ["met5",   10.92, 1030.88], ["met5", 5640.18, 1030.88],
  ["met5",   10.92, 1058.08], ["met5", 5640.18, 1058.08],
  ["met5",   10.92, 1085.28], ["met5", 5640.18, 1085.28],
  ["met5",   10.92, 1112.48], ["met5", 5640.18, 1112.48],
  ["met5",   10.92, 1139.68], ["met5", 5640.18, 1139.68],
  ["met5",   10.92, 1166.88], ["met5", 5640.18, 1166.88],
  ["met5",   10.92, 1194.08], ["met5", 5640.18, 1194.08],
  ["met5",   10.92, 1221.28], ["met5", 5640.18, 1221.28],
  ["met5",   10.92, 1237.17], ["met5", 5640.18, 1237.17],
  ["met5",   10.92, 1248.48], ["met5", 5640.18, 1248.48],
]
sources.VGND = [
  ["met5",   10.92,   38.08], ["met5", 5640.18,   38.08],
  ["met5",   10.92,   65.28], ["met5", 5640.18,   65.28],
  ["met5",   10.92,   92.48], ["met5", 5640.18,   92.48],
  ["met5",   10.92,  119.68], ["met5", 5640.18,  119.68],
  ["met5",   10.92,  146.88], ["met5", 5640.18,  146.88],
  ["met5",   10.92,  174.08], ["met5", 5640.18,  174.08],
  ["met5",   10.92,  201.28], ["met5", 5640.18,  201.28],
  ["met5",   10.92,  228.48], ["met5", 5640.18,  228.48],
  ["met5",   10.92,  255.68], ["met5", 5640.18,  255.68],
  ["met5",   10.92,  282.88], ["met5", 5640.18,  282.88],
  ["met5",   10.92,  310.08], ["met5", 5640.18,  310.08],
  ["met5",   10.92,  337.28], ["met5", 5640.18,  337.28],
  ["met5",   10.92,  364.48], ["met5", 5640.18,  364.48],
  ["met5",   10.92,  391.68], ["met5", 5640.18,  391.68],
  ["met5",   10.92,  418.88], ["met5", 5640.18,  418.88],
  ["met5",   10.92,  446.08], ["met5", 5640.18,  446.08],
  ["met5",   10.92,  473.28], ["met5", 5640.18,  473.28],
  ["met5",   10.92,  500.48], ["met5", 5640.18,  500.48],
  ["met5",   10.92,  527.68], ["met5", 5640.18,  527.68],
  ["met5",   10.92,  554.88], ["met5", 5640.18,  554.88],
  ["met5",   10.92,  561.93], ["met5", 5640.18,  561.93],
  ["met5",   10.92,  582.08], ["met5", 5640.18,  582.08],
  ["met5",   10.92,  609.28], ["met5", 5640.18,  609.28],
  ["met5",   10.92,  636.48], ["met5", 5640.18,  636.48],
  ["met5",   10.92,  663.68], ["met5", 5640.18,  663.68],
  ["met5",   10.92,  690.88], ["met5", 5640.18,  690.88],
  ["met5",   10.92,  718.08], ["met5", 5640.18,  718.08],
  ["met5",   10.92,  745.28], ["met5", 5640.18,  745.28],
  ["met5",   10.92,  765.25], ["met5", 5640.18,  765.25],
  ["met5",   10.92,  799.68], ["met5", 5640.18,  799.68],
  ["met5",   10.92,  826.88], ["met5", 5640.18,  826.88],
  ["met5",   10.92,  854.08], ["met5", 5640.18,  854.08],
  ["met5",   10.92,  881.28], ["met5", 5640.18,  881.28],
  ["met5",   10.92,  908.48], ["met5", 5640.18,  908.48],
  ["met5",   10.92,  935.68], ["met5", 5640.18,  935.68],
  ["met5",   10.92,  962.88], ["met5", 5640.18,  962.88],
  ["met5",   10.92,  990.08], ["met5", 5640.18,  990.08],
  ["met5",   10.92, 1017.28], ["met5", 5640.18, 1017.28],
  ["met5",   10.92, 1044.48], ["met5", 5640.18, 1044.48],
  ["met5",   10.92, 1071.68], ["met5", 5640.18, 1071.68],
  ["met5",   10.92, 1098.88], ["met5", 5640.18, 1098.88],
  ["met5",   10.92, 1126.08], ["met5", 5640.18, 1126.08],
  ["met5",   10.92, 1153.28], ["met5", 5640.18, 1153.28],
  ["met5",   10.92, 1180.48], ["met5", 5640.18, 1180.48],
  ["met5",   10.92, 1207.68], ["met5", 5640.18, 1207.68],
  ["met5",   10.92, 1240.57], ["met5", 5640.18, 1240.57],
  ["met5",   10.92, 1262.08], ["met5", 5640.18, 1262.08],
]

# The integration notes give the block 1.5% of the supply for its own drop
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# Size of the ECO, from its trial r31 D (design specification, section
# 16.6), about 10% above its figures (2,307 added, 890 removed, 9,693
# rerouted). Rerouted nets count every net whose wiring the router changed,
# its neighbours included, not only the nets that the stage released.
[[goal]]
figure = "cells_added"
max    = 2600

[[goal]]
figure = "cells_removed"
max    = 980

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10700

# ----------------------------------------------------------------------------
# Ports beyond the specification's functional budgets
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets, drivers and loads.
[[timing.port]]
name      = "s_axis_req_*"
modes     = ["shift"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "m_axis_rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Scan ports are timed against the clock of their chain.
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.0]
load_ff   = 20

# Clocks, resets and test inputs have a driver and no budget.
[[timing.port]]
name   = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "link_rst_n", "presetn"]
reason = "in shift mode test_mode passes each reset input straight to its registers, so that scan can set and clear them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "link_rst_n", "presetn"]
reason = "asynchronous reset inputs, released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = [
  "ingress.write_gray", "ingress.read_gray", "ingress.open_reg",
  "ingress.u_core_flush.up_reg", "ingress.u_core_flush.down_reg", "ingress.u_core_flush.seen_reg",
  "ingress.u_link_flush.up_reg", "ingress.u_link_flush.down_reg", "ingress.u_link_flush.seen_reg",
  "egress.write_gray", "egress.read_gray",
  "egress.u_core_flush.up_reg", "egress.u_core_flush.down_reg", "egress.u_core_flush.seen_reg",
  "egress.u_link_flush.up_reg", "egress.u_link_flush.down_reg", "egress.u_link_flush.seen_reg",
  "apb.request_reg", "apb.acknowledge_reg",
]
reason = "Gray-coded FIFO pointers, the flush handshakes of both stream FIFOs, the ingress packet status bit and the APB request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_reset_sync.stage_1"]
reason = "the synchronized core reset is released again through a two-stage synchronizer in the link and APB domains"

[[crossing]]
scheme = "qualified"
from   = ["ingress.storage"]
to     = ["ingress.word_reg"]
reason = "ingress FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["egress.storage"]
to     = ["egress.data_reg", "egress.last_reg", "egress.keep_reg", "egress.valid_reg", "egress.header_next",
          "egress.read_gray", "egress.read_pointer"]
reason = "egress FIFO words, read only below the synchronized Gray write pointer; the head word's length field decides when a packet may start"

[[crossing]]
scheme = "qualified"
from   = ["apb.request_write", "apb.request_addr", "apb.request_wdata"]
to     = ["apb.write_reg", "apb.addr_reg", "apb.wdata_reg"]
reason = "APB access fields, held from the request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["apb.response_data", "apb.response_error"]
to     = ["apb.prdata_reg", "apb.pslverr_reg"]
reason = "APB read data and error, held from the acknowledge until the next request and taken on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave starts an access on any selected cycle that is neither waiting nor completing, and holds pready low until the core answers, so it never needs to tell the setup phase from the access phase"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
