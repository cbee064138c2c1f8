# Sunlight-HSW top-level sign-off of release 1.1, the warp port stall counter
include = ["signoff/hsw_top.limits.toml", "signoff/hsw_top.common.toml"]
design = "build/hsw_top_warp_stall/source/design.json"

# Build folder, which a scratch run names with -D build=FOLDER, and the
# partition's views, layout and sign-off report from its change on the
# updated kit, which this change leaves untouched
[vars]
build = "build"
partition_views = "build/hsw_partition_eco/views"
partition_gds = "build/hsw_partition_eco/6_final.gds"
partition_report = "build/signoff/hsw_partition_eco/report.json"

# The change's database and GDS. Equivalence and the RTL check compare the
# changed netlist with the patched top's synthesis and RTL.
[files]
synth = "$build/hsw_top_warp_stall/1_synth.v"
odb = "$build/hsw_top_warp_stall/6_final.odb"
gds = "$build/hsw_top_warp_stall/6_final.gds"

# The updated kit's closure, whose outline, pins and placed cells stay
[frozen]
start = "$build/hsw_top_eco/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement"]
# Removed cells, written by flow/eco/frozen_except.py from the change's edit list
except = [
  "_30453_",
  "_30454_",
  "_30455_",
  "_30456_",
  "_30457_",
  "_30458_",
  "_30462_",
  "_30464_",
  "_30469_",
  "_30470_",
  "_30473_",
  "_30474_",
  "_36566_",
  "_36568_",
  "_36573_",
  "_36577_",
  "_36578_",
  "_36582_",
  "_36583_",
  "_36586_",
  "_36587_",
  "_36591_",
  "_36592_",
  "_36593_",
  "_36595_",
  "_36597_",
  "_36599_",
  "_36600_",
  "_36601_",
  "_36602_",
  "_36603_",
  "_36604_",
  "_36605_",
  "_36606_",
  "_36607_",
  "_36611_",
  "_36612_",
  "_36613_",
  "_36614_",
  "_36615_",
  "_36616_",
  "_36617_",
  "_36619_",
  "_36620_",
  "_36621_",
  "_36622_",
  "_36623_",
  "_36624_",
  "_36625_",
  "_36626_",
  "_36627_",
  "_36628_",
  "_36629_",
  "_36631_",
  "_36632_",
  "_36633_",
  "_36634_",
  "_36635_",
  "_36636_",
  "_36637_",
  "_36638_",
  "_36640_",
  "_36641_",
  "_36642_",
  "_36643_",
  "_36644_",
  "_36645_",
  "_36647_",
  "_36648_",
  "_36649_",
  "_36650_",
  "_36651_",
  "_36653_",
  "_36654_",
  "_36655_",
  "_36656_",
  "_36657_",
  "_36658_",
  "_36659_",
  "_36660_",
  "_36661_",
  "_36662_",
  "_36663_",
  "_36664_",
  "_36665_",
  "_36666_",
  "_36667_",
  "_36668_",
  "_36669_",
  "_36670_",
  "_36671_",
  "_36673_",
  "_36674_",
  "_36675_",
  "_36676_",
  "_36677_",
  "_36678_",
  "_36679_",
  "_36680_",
  "_36681_",
  "_36683_",
  "_36684_",
  "_36685_",
  "_36686_",
  "_36687_",
  "_36690_",
  "_36691_",
  "_36692_",
  "_36694_",
  "_36695_",
  "_36696_",
  "_36697_",
  "_36698_",
  "_36699_",
  "_36700_",
  "_36701_",
  "_36703_",
  "_36704_",
  "_36705_",
  "_36706_",
  "_36708_",
  "_36709_",
  "_36710_",
  "_36711_",
  "_36712_",
  "_36713_",
  "_36714_",
  "_36715_",
  "_36716_",
  "_36717_",
  "_36718_",
  "_36719_",
  "_36720_",
  "_36721_",
  "_36722_",
  "_36723_",
  "_36724_",
  "_36725_",
  "_36727_",
  "_36728_",
  "_36729_",
  "_36730_",
  "_36731_",
  "_36732_",
  "_36733_",
  "_36734_",
  "_36735_",
  "_36736_",
  "_36737_",
  "_36738_",
  "_36739_",
  "_36740_",
  "_36741_",
  "_36742_",
  "_36743_",
  "_36744_",
  "_36745_",
  "_36746_",
  "_36747_",
  "_36748_",
  "_36749_",
  "_36750_",
  "_36752_",
  "_36753_",
  "_36754_",
  "_36755_",
  "_36756_",
  "_36757_",
  "_36758_",
  "_36759_",
  "_36761_",
  "_36762_",
  "_36763_",
  "_36764_",
  "_36765_",
  "_36766_",
  "_36767_",
  "_36768_",
  "_36769_",
  "_36770_",
  "_36771_",
  "_36772_",
  "_36773_",
  "_36775_",
  "_36776_",
  "_36777_",
  "_36779_",
  "_36780_",
  "_36781_",
  "_36782_",
  "_36783_",
  "_36784_",
  "_36785_",
  "_36787_",
  "_36788_",
  "_36789_",
  "_36790_",
  "_36791_",
  "_36792_",
  "_36793_",
  "_36794_",
  "_36796_",
  "_36797_",
  "_36800_",
  "_36802_",
  "_36803_",
  "_36806_",
  "_36807_",
  "_36808_",
  "_36810_",
  "_36811_",
  "_36812_",
  "_36814_",
  "_36815_",
  "_36816_",
  "_36817_",
  "_36819_",
  "_36820_",
  "_36821_",
  "_36822_",
  "_36823_",
  "_36824_",
  "_36826_",
  "_36827_",
  "_36828_",
  "_36829_",
  "_36830_",
  "_36831_",
  "_36832_",
  "_36833_",
  "_36834_",
  "_36835_",
  "_36837_",
  "_36838_",
  "_36839_",
  "_36841_",
  "_36842_",
  "_36843_",
  "_36844_",
  "_36845_",
  "_36846_",
  "_36847_",
  "_36848_",
  "_36849_",
  "_36850_",
  "_36851_",
  "_36852_",
  "_36853_",
  "_36854_",
  "_36856_",
  "_36857_",
  "_36858_",
  "_36859_",
  "_36860_",
  "_36861_",
  "_36862_",
  "_36863_",
  "_36864_",
  "_36865_",
  "_36866_",
  "_36867_",
  "_36868_",
  "_36870_",
  "_36871_",
  "_36872_",
  "_36873_",
  "_36874_",
  "_36875_",
  "_36877_",
  "_36878_",
  "_36880_",
  "_36881_",
  "_36882_",
  "_36883_",
  "_36885_",
  "_36886_",
  "_36887_",
  "_36888_",
  "_36889_",
  "_36890_",
  "_36891_",
  "_36892_",
  "_36893_",
  "_36895_",
  "_36896_",
  "_36897_",
  "_36898_",
  "_36899_",
  "_36900_",
  "_36901_",
  "_36902_",
  "_36903_",
  "_36904_",
  "_36906_",
  "_36907_",
  "_36908_",
  "_36909_",
  "_36910_",
  "_36911_",
  "_36912_",
  "_36913_",
  "_36914_",
  "_36915_",
  "_36916_",
  "_36917_",
  "_36918_",
  "_36919_",
  "_36920_",
  "_36921_",
  "_36922_",
  "_36924_",
  "_36925_",
  "_36926_",
  "_36927_",
  "_36928_",
  "_36929_",
  "_36930_",
  "_36931_",
  "_36932_",
  "_36934_",
  "_36935_",
  "_36936_",
  "_36937_",
  "_36938_",
  "_36939_",
  "_36941_",
  "_36942_",
  "_36943_",
  "_36944_",
  "_36945_",
  "_36946_",
  "_36947_",
  "_36948_",
  "_36949_",
  "_36950_",
  "_36951_",
  "_36952_",
  "_36953_",
  "_36954_",
  "_36955_",
  "_36956_",
  "_36957_",
  "_36958_",
  "_36959_",
  "_36960_",
  "_36961_",
  "_36962_",
  "_36963_",
  "_36964_",
  "_36965_",
  "_36966_",
  "_36967_",
  "_36968_",
  "_36969_",
  "_36970_",
  "_36971_",
  "_36972_",
  "_36973_",
  "_36974_",
  "_36975_",
  "_36976_",
  "_36977_",
  "_36980_",
  "_36981_",
  "_36982_",
  "_36985_",
  "_36986_",
  "_36987_",
  "_36988_",
  "_36989_",
  "_36990_",
  "_36993_",
  "_36994_",
  "_36995_",
  "_36998_",
  "_36999_",
  "_37001_",
  "_37002_",
  "_37003_",
  "_37004_",
  "_40434_",
  "_40435_",
  "_40437_",
  "_40438_",
  "_40440_",
  "_40442_",
  "_40444_",
  "_40446_",
  "_40448_",
  "_40450_",
  "_40452_",
  "_40454_",
  "_40456_",
  "_40459_",
  "_40461_",
  "_40462_",
  "_40463_",
  "_40465_",
  "_40466_",
  "_40467_",
  "_40468_",
  "_40470_",
  "_40471_",
  "_40472_",
  "_40473_",
  "_40474_",
  "_40475_",
  "_40477_",
  "_40479_",
  "_40480_",
  "_40481_",
  "_40482_",
  "_40483_",
  "_40484_",
  "_40485_",
  "_40486_",
  "_40487_",
  "_40488_",
  "_40489_",
  "_40490_",
  "_40491_",
  "_40492_",
  "_40493_",
  "_40494_",
  "_40495_",
  "_40496_",
  "_40497_",
  "_40498_",
  "_40499_",
  "_40500_",
  "_40501_",
  "_40502_",
  "_40503_",
  "_40504_",
  "_40505_",
  "_40506_",
  "_40507_",
  "_40508_",
  "_40509_",
  "_40511_",
  "_40512_",
  "_40513_",
  "_40514_",
  "_40515_",
  "_40516_",
  "_40517_",
  "_40518_",
  "_40519_",
  "_40520_",
  "_40521_",
  "_40522_",
  "_40523_",
  "_40524_",
  "_40525_",
  "_40526_",
  "_40528_",
  "_40529_",
  "_40530_",
  "_40531_",
  "_40532_",
  "_40533_",
  "_40534_",
  "_40535_",
  "_40697_",
  "_40698_",
  "_40705_",
  "_41430_",
  "_41431_",
  "_41432_",
  "_41433_",
  "_41434_",
  "_41435_",
  "_41436_",
  "_41437_",
  "_41438_",
  "_41439_",
  "_42271_",
  "_42272_",
  "_42273_",
  "_42274_",
  "place2184",
  "place2185",
  "place2852",
  "place2897",
  "place2920",
  "place3076",
  "place3077",
  "place3078",
  "place3370",
  "place3371",
  "place3372",
  "place3373",
  "place3374",
  "place3375",
  "place3376",
  "place3377",
  "place3378",
  "place3379",
  "place3380",
  "place3381",
  "place3382",
]
reason = "the change removes the cells of the old read data, acknowledge, request and register select cones that only those cones read, since the patched synthesis gives those registers new cones"
# End of the removed cells

# Corners of the updated kit, every flavour: Liberty with the banned cells
# marked dont_use, and extraction rules with 10% more capacitance on M1 to M7
[[corner]]
name = "SS"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_SS_nldm_*"]
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_TT_nldm_*"]
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$build/kit_update/lib/NLDM/asap7sc7p5t_*_FF_nldm_*"]
rcx = "$build/kit_update/rcx_patterns.rules"
