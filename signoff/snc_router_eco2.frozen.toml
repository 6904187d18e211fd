# Written by flow/eco.tcl from the cells that the patch adds to the clock tree and removes.
[frozen]
start = "build/snc_router_eco1/final/final.def"
keep = [
    "ports",
    "pins",
    "pin_order",
    "outline",
    "clock_tree",
    "placement",
]
except = [
    "u_egress0.out_blockers[0]$_SDFF_PP0_",
    "u_egress0.out_blockers[1]$_SDFF_PP0_",
    "u_egress0.out_blockers[2]$_SDFF_PP0_",
    "u_egress0.out_blockers[3]$_SDFF_PP0_",
    "u_egress0.out_blockers[4]$_SDFF_PP0_",
    "u_egress0.out_blockers[5]$_SDFF_PP0_",
    "u_egress0.out_blockers[6]$_SDFF_PP0_",
    "u_egress0.out_blockers[7]$_SDFF_PP0_",
    "u_egress0.out_blockers[8]$_SDFF_PP0_",
    "u_egress0.out_blockers[9]$_SDFF_PP0_",
    "u_egress1.out_blockers[0]$_SDFF_PP0_",
    "u_egress1.out_blockers[1]$_SDFF_PP0_",
    "u_egress1.out_blockers[2]$_SDFF_PP0_",
    "u_egress1.out_blockers[3]$_SDFF_PP0_",
    "u_egress1.out_blockers[4]$_SDFF_PP0_",
    "u_egress1.out_blockers[5]$_SDFF_PP0_",
    "u_egress1.out_blockers[6]$_SDFF_PP0_",
    "u_egress1.out_blockers[7]$_SDFF_PP0_",
    "u_egress1.out_blockers[8]$_SDFF_PP0_",
    "u_egress1.out_blockers[9]$_SDFF_PP0_",
    "_40999_",
    "_41008_",
    "_41011_",
    "_41014_",
    "_41016_",
    "_41019_",
    "_41022_",
    "_41025_",
    "_41028_",
    "_41029_",
    "_41030_",
    "_41041_",
    "_41114_",
    "_41118_",
    "_41120_",
    "_41121_",
    "_41122_",
    "_41124_",
    "_41125_",
    "_41129_",
    "_41130_",
    "_41131_",
    "_41133_",
    "_41138_",
    "_41139_",
    "_41145_",
    "_41485_",
    "_41783_",
    "_41936_",
    "_42135_",
    "_42136_",
    "_42137_",
    "_43470_",
    "_43473_",
    "_43477_",
    "_43480_",
    "_43483_",
    "_43486_",
    "_43494_",
    "_43497_",
    "_43500_",
    "_43501_",
    "_43509_",
    "_44535_",
    "_44536_",
    "_44537_",
    "_44538_",
    "_44539_",
    "_44541_",
    "_44542_",
    "_44546_",
    "_44547_",
    "_46497_",
    "_46498_",
    "_46500_",
    "_46501_",
    "_46502_",
    "_46506_",
    "_46507_",
    "_46508_",
    "_46511_",
    "_46512_",
    "_50287_",
    "_50288_",
    "_50289_",
    "_50290_",
    "_50292_",
    "_50293_",
    "_50294_",
    "_50295_",
    "_50297_",
    "_50298_",
    "_50299_",
    "_50300_",
    "_50302_",
    "_50303_",
    "_50304_",
    "_50305_",
    "_50870_",
    "_50872_",
    "_50875_",
    "_50876_",
    "_50878_",
    "_50879_",
    "_50881_",
    "_50882_",
    "_50884_",
    "_50885_",
    "_50887_",
    "_50888_",
    "_50890_",
    "_50891_",
    "_50893_",
    "_50897_",
    "_50898_",
    "_50899_",
    "_50900_",
    "_50901_",
    "_50902_",
    "_50903_",
    "_50904_",
    "_51048_",
    "_51050_",
    "_51051_",
    "_51151_",
    "_51153_",
    "_51155_",
    "_51257_",
    "_51259_",
    "_51359_",
    "_51361_",
    "_51363_",
    "_51463_",
    "_51465_",
    "_51468_",
    "_51572_",
    "_51574_",
    "_51576_",
    "_51676_",
    "_51678_",
    "_51679_",
    "_51779_",
    "_51781_",
    "_51782_",
    "_51884_",
    "_51885_",
    "_51886_",
    "_51887_",
    "_51888_",
    "_51889_",
    "_51890_",
    "_51891_",
    "_51945_",
    "_51946_",
    "_51947_",
    "_51949_",
    "_51951_",
    "_51953_",
    "_51955_",
    "_51957_",
    "_51959_",
    "_51961_",
    "_51963_",
    "_51965_",
    "_51966_",
    "_51967_",
    "_51968_",
    "_51969_",
    "_51970_",
    "_51971_",
    "_51973_",
    "_51975_",
    "_51977_",
    "_51979_",
    "_51981_",
    "_51983_",
    "_51985_",
    "_51987_",
    "_51989_",
    "_51990_",
    "_51991_",
    "_51992_",
    "_51993_",
    "_51994_",
    "_51995_",
    "_51997_",
    "_51999_",
    "_52001_",
    "_52003_",
    "_52005_",
    "_52007_",
    "_52009_",
    "_52011_",
    "_52013_",
    "_52014_",
    "_52015_",
    "_52016_",
    "_52017_",
    "_52018_",
    "_52019_",
    "_52021_",
    "_52023_",
    "_52025_",
    "_52027_",
    "_52029_",
    "_52031_",
    "_52033_",
    "_52035_",
    "_52037_",
    "_52038_",
    "_52039_",
    "_52040_",
    "_52041_",
    "_52042_",
    "_52043_",
    "_52045_",
    "_52047_",
    "_52049_",
    "_52051_",
    "_52053_",
    "_52055_",
    "_52057_",
    "_52059_",
    "_52061_",
    "_52062_",
    "_52063_",
    "_52064_",
    "_52065_",
    "_52066_",
    "_52067_",
    "_52069_",
    "_52071_",
    "_52073_",
    "_52075_",
    "_52077_",
    "_52079_",
    "_52081_",
    "_52083_",
    "_52085_",
    "_52086_",
    "_52087_",
    "_52088_",
    "_52089_",
    "_52090_",
    "_52091_",
    "_52093_",
    "_52095_",
    "_52097_",
    "_52099_",
    "_52101_",
    "_52103_",
    "_52105_",
    "_52107_",
    "_52109_",
    "_52110_",
    "_52112_",
    "_52114_",
    "_52116_",
    "_52118_",
    "_52120_",
    "_52122_",
    "_52124_",
    "_52126_",
    "_52128_",
    "_52129_",
    "_52130_",
    "_52131_",
    "_52132_",
    "_52133_",
    "_52134_",
    "_52136_",
    "_52138_",
    "_52140_",
    "_52142_",
    "_52144_",
    "_52146_",
    "_52148_",
    "_52150_",
    "_52152_",
    "_52153_",
    "_52154_",
    "_52155_",
    "_52156_",
    "_52157_",
    "_52158_",
    "_52160_",
    "_52162_",
    "_52164_",
    "_52166_",
    "_52168_",
    "_52170_",
    "_52172_",
    "_52174_",
    "_52176_",
    "_52177_",
    "_52178_",
    "_52179_",
    "_52180_",
    "_52181_",
    "_52182_",
    "_52184_",
    "_52186_",
    "_52188_",
    "_52190_",
    "_52192_",
    "_52194_",
    "_52196_",
    "_52198_",
    "_52200_",
    "_52201_",
    "_52202_",
    "_52203_",
    "_52204_",
    "_52205_",
    "_52206_",
    "_52208_",
    "_52210_",
    "_52212_",
    "_52214_",
    "_52216_",
    "_52218_",
    "_52220_",
    "_52222_",
    "_52224_",
    "_52225_",
    "_52226_",
    "_52227_",
    "_52228_",
    "_52229_",
    "_52230_",
    "_52232_",
    "_52234_",
    "_52236_",
    "_52238_",
    "_52240_",
    "_52242_",
    "_52244_",
    "_52246_",
    "_52248_",
    "_52249_",
    "_52250_",
    "_52251_",
    "_52252_",
    "_52253_",
    "_52254_",
    "_52256_",
    "_52258_",
    "_52260_",
    "_52262_",
    "_52264_",
    "_52266_",
    "_52268_",
    "_52270_",
    "_52272_",
    "_52273_",
    "_52274_",
    "_52275_",
    "_52276_",
    "_52277_",
    "_52278_",
    "_52280_",
    "_52282_",
    "_52284_",
    "_52286_",
    "_52288_",
    "_52290_",
    "_52292_",
    "_52294_",
    "_52296_",
    "_52297_",
    "_52298_",
    "_52299_",
    "_52300_",
    "_52301_",
    "_52302_",
    "_52304_",
    "_52306_",
    "_52308_",
    "_52310_",
    "_52312_",
    "_52314_",
    "_52316_",
    "_52318_",
    "_52320_",
    "_52321_",
    "_52322_",
    "_52323_",
    "_52324_",
    "_52325_",
    "_52326_",
    "_53186_",
    "_53187_",
    "_53188_",
    "_53189_",
    "_53190_",
    "_53191_",
    "_53192_",
    "_57152_",
    "_57153_",
    "_57154_",
    "_57155_",
    "_57156_",
    "_57157_",
    "_57158_",
    "_57340_",
    "_57342_",
    "_57344_",
    "_57346_",
    "_57348_",
    "_57350_",
    "_57352_",
    "_57354_",
    "_57356_",
    "_57358_",
    "_57360_",
    "_57362_",
    "_57364_",
    "_57366_",
    "_57368_",
    "_57370_",
    "_57372_",
    "_57374_",
    "hold6704",
    "hold6705",
    "rebuffer1709",
    "rebuffer1899",
    "rebuffer2435",
    "rebuffer2437",
    "rebuffer2536",
    "rebuffer2722",
    "remap5054",
    "remap5118",
    "remap5869",
    "remap5870",
    "remap5911",
    "remap5912",
    "remap5913",
]
reason = "20 flops of the decision queue wait masks are new sinks of the clock tree, and 417 cells of the old queue pop, wait and mask logic drive nothing after the patch and are removed"
