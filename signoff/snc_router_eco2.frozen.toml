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
    "_40544_",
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
    "_41060_",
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
    "_41149_",
    "_41154_",
    "_41155_",
    "_41160_",
    "_41161_",
    "_41164_",
    "_41167_",
    "_41168_",
    "_41173_",
    "_41174_",
    "_41179_",
    "_41180_",
    "_41185_",
    "_41186_",
    "_41189_",
    "_41192_",
    "_41193_",
    "_41198_",
    "_41199_",
    "_41204_",
    "_41205_",
    "_41208_",
    "_41211_",
    "_41214_",
    "_41215_",
    "_41220_",
    "_41221_",
    "_41226_",
    "_41227_",
    "_41231_",
    "_41232_",
    "_41235_",
    "_41236_",
    "_41240_",
    "_41241_",
    "_41246_",
    "_41247_",
    "_41252_",
    "_41253_",
    "_41256_",
    "_41259_",
    "_41260_",
    "_41265_",
    "_41266_",
    "_41271_",
    "_41272_",
    "_41277_",
    "_41278_",
    "_41283_",
    "_41284_",
    "_41285_",
    "_41286_",
    "_41289_",
    "_41290_",
    "_41292_",
    "_41295_",
    "_41296_",
    "_41298_",
    "_41301_",
    "_41302_",
    "_41303_",
    "_41306_",
    "_41307_",
    "_41310_",
    "_41311_",
    "_41314_",
    "_41315_",
    "_41318_",
    "_41319_",
    "_41320_",
    "_41323_",
    "_41324_",
    "_41327_",
    "_41328_",
    "_41331_",
    "_41332_",
    "_41334_",
    "_41336_",
    "_41337_",
    "_41340_",
    "_41341_",
    "_41344_",
    "_41345_",
    "_41347_",
    "_41349_",
    "_41351_",
    "_41352_",
    "_41355_",
    "_41356_",
    "_41359_",
    "_41360_",
    "_41363_",
    "_41364_",
    "_41366_",
    "_41367_",
    "_41370_",
    "_41371_",
    "_41374_",
    "_41375_",
    "_41378_",
    "_41379_",
    "_41381_",
    "_41383_",
    "_41384_",
    "_41385_",
    "_41388_",
    "_41389_",
    "_41392_",
    "_41393_",
    "_41395_",
    "_41397_",
    "_41399_",
    "_41400_",
    "_41403_",
    "_41404_",
    "_41407_",
    "_41408_",
    "_41411_",
    "_41412_",
    "_41414_",
    "_41415_",
    "_41418_",
    "_41419_",
    "_41422_",
    "_41423_",
    "_41426_",
    "_41427_",
    "_41429_",
    "_41431_",
    "_41432_",
    "_41435_",
    "_41436_",
    "_41439_",
    "_41440_",
    "_41443_",
    "_41444_",
    "_41446_",
    "_41448_",
    "_41449_",
    "_41452_",
    "_41453_",
    "_41456_",
    "_41457_",
    "_41460_",
    "_41461_",
    "_41463_",
    "_41465_",
    "_41466_",
    "_41469_",
    "_41470_",
    "_41473_",
    "_41474_",
    "_41477_",
    "_41478_",
    "_41480_",
    "_41482_",
    "_41483_",
    "_41485_",
    "_41488_",
    "_41489_",
    "_41492_",
    "_41493_",
    "_41496_",
    "_41497_",
    "_41499_",
    "_41501_",
    "_41502_",
    "_41505_",
    "_41506_",
    "_41509_",
    "_41510_",
    "_41513_",
    "_41514_",
    "_41517_",
    "_41518_",
    "_41519_",
    "_41522_",
    "_41523_",
    "_41526_",
    "_41527_",
    "_41530_",
    "_41531_",
    "_41533_",
    "_41535_",
    "_41536_",
    "_41539_",
    "_41540_",
    "_41543_",
    "_41544_",
    "_41547_",
    "_41548_",
    "_41550_",
    "_41552_",
    "_41553_",
    "_41556_",
    "_41557_",
    "_41560_",
    "_41561_",
    "_41564_",
    "_41565_",
    "_41567_",
    "_41568_",
    "_41571_",
    "_41572_",
    "_41575_",
    "_41576_",
    "_41578_",
    "_41580_",
    "_41582_",
    "_41583_",
    "_41584_",
    "_41587_",
    "_41588_",
    "_41591_",
    "_41592_",
    "_41595_",
    "_41596_",
    "_41598_",
    "_41600_",
    "_41601_",
    "_41604_",
    "_41605_",
    "_41608_",
    "_41609_",
    "_41612_",
    "_41613_",
    "_41616_",
    "_41617_",
    "_41618_",
    "_41621_",
    "_41622_",
    "_41625_",
    "_41626_",
    "_41629_",
    "_41630_",
    "_41632_",
    "_41634_",
    "_41635_",
    "_41638_",
    "_41639_",
    "_41642_",
    "_41643_",
    "_41646_",
    "_41647_",
    "_41649_",
    "_41651_",
    "_41652_",
    "_41655_",
    "_41656_",
    "_41659_",
    "_41660_",
    "_41663_",
    "_41664_",
    "_41666_",
    "_41667_",
    "_41670_",
    "_41671_",
    "_41674_",
    "_41675_",
    "_41677_",
    "_41679_",
    "_41681_",
    "_41682_",
    "_41683_",
    "_41686_",
    "_41687_",
    "_41690_",
    "_41691_",
    "_41694_",
    "_41695_",
    "_41697_",
    "_41699_",
    "_41700_",
    "_41703_",
    "_41704_",
    "_41707_",
    "_41708_",
    "_41711_",
    "_41712_",
    "_41715_",
    "_41716_",
    "_41717_",
    "_41720_",
    "_41721_",
    "_41724_",
    "_41725_",
    "_41727_",
    "_41729_",
    "_41731_",
    "_41732_",
    "_41735_",
    "_41736_",
    "_41739_",
    "_41740_",
    "_41743_",
    "_41744_",
    "_41746_",
    "_41748_",
    "_41749_",
    "_41752_",
    "_41753_",
    "_41756_",
    "_41757_",
    "_41760_",
    "_41761_",
    "_41763_",
    "_41764_",
    "_41767_",
    "_41768_",
    "_41771_",
    "_41772_",
    "_41775_",
    "_41776_",
    "_41778_",
    "_41780_",
    "_41781_",
    "_41782_",
    "_41783_",
    "_41784_",
    "_41785_",
    "_41786_",
    "_41787_",
    "_41788_",
    "_41789_",
    "_41790_",
    "_41791_",
    "_41792_",
    "_41793_",
    "_41794_",
    "_41795_",
    "_41796_",
    "_41797_",
    "_41798_",
    "_41799_",
    "_41800_",
    "_41801_",
    "_41802_",
    "_41803_",
    "_41804_",
    "_41805_",
    "_41806_",
    "_41807_",
    "_41808_",
    "_41809_",
    "_41810_",
    "_41811_",
    "_41812_",
    "_41813_",
    "_41814_",
    "_41815_",
    "_41816_",
    "_41817_",
    "_41818_",
    "_41819_",
    "_41820_",
    "_41821_",
    "_41822_",
    "_41823_",
    "_41824_",
    "_41825_",
    "_41826_",
    "_41827_",
    "_41828_",
    "_41829_",
    "_41830_",
    "_41831_",
    "_41832_",
    "_41833_",
    "_41834_",
    "_41835_",
    "_41836_",
    "_41839_",
    "_41840_",
    "_41843_",
    "_41844_",
    "_41847_",
    "_41848_",
    "_41850_",
    "_41852_",
    "_41853_",
    "_41856_",
    "_41857_",
    "_41860_",
    "_41861_",
    "_41864_",
    "_41865_",
    "_41868_",
    "_41869_",
    "_41870_",
    "_41873_",
    "_41874_",
    "_41877_",
    "_41878_",
    "_41881_",
    "_41882_",
    "_41884_",
    "_41885_",
    "_41888_",
    "_41889_",
    "_41892_",
    "_41893_",
    "_41895_",
    "_41897_",
    "_41899_",
    "_41900_",
    "_41903_",
    "_41904_",
    "_41907_",
    "_41908_",
    "_41911_",
    "_41912_",
    "_41914_",
    "_41916_",
    "_41917_",
    "_41920_",
    "_41921_",
    "_41924_",
    "_41925_",
    "_41928_",
    "_41929_",
    "_41931_",
    "_41933_",
    "_41934_",
    "_41935_",
    "_41936_",
    "_41939_",
    "_41940_",
    "_41943_",
    "_41944_",
    "_41947_",
    "_41948_",
    "_41950_",
    "_41952_",
    "_41953_",
    "_41956_",
    "_41957_",
    "_41960_",
    "_41961_",
    "_41964_",
    "_41965_",
    "_41968_",
    "_41969_",
    "_41970_",
    "_41973_",
    "_41974_",
    "_41977_",
    "_41978_",
    "_41981_",
    "_41982_",
    "_41984_",
    "_41986_",
    "_41987_",
    "_41990_",
    "_41991_",
    "_41994_",
    "_41995_",
    "_41998_",
    "_41999_",
    "_42001_",
    "_42003_",
    "_42004_",
    "_42007_",
    "_42008_",
    "_42011_",
    "_42012_",
    "_42015_",
    "_42016_",
    "_42018_",
    "_42019_",
    "_42022_",
    "_42023_",
    "_42026_",
    "_42027_",
    "_42029_",
    "_42031_",
    "_42033_",
    "_42034_",
    "_42035_",
    "_42038_",
    "_42039_",
    "_42042_",
    "_42043_",
    "_42046_",
    "_42047_",
    "_42049_",
    "_42051_",
    "_42052_",
    "_42055_",
    "_42056_",
    "_42059_",
    "_42060_",
    "_42063_",
    "_42064_",
    "_42067_",
    "_42068_",
    "_42069_",
    "_42072_",
    "_42073_",
    "_42076_",
    "_42077_",
    "_42080_",
    "_42081_",
    "_42083_",
    "_42085_",
    "_42086_",
    "_42089_",
    "_42090_",
    "_42093_",
    "_42094_",
    "_42097_",
    "_42098_",
    "_42100_",
    "_42101_",
    "_42104_",
    "_42105_",
    "_42108_",
    "_42109_",
    "_42112_",
    "_42113_",
    "_42115_",
    "_42117_",
    "_42118_",
    "_42121_",
    "_42122_",
    "_42125_",
    "_42126_",
    "_42128_",
    "_42130_",
    "_42132_",
    "_42133_",
    "_42134_",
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
    "_43502_",
    "_43503_",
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
    "_46499_",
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
    "_50873_",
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
    "_50895_",
    "_50897_",
    "_50898_",
    "_50899_",
    "_50900_",
    "_50901_",
    "_50902_",
    "_50903_",
    "_50904_",
    "_50908_",
    "_50910_",
    "_50915_",
    "_50916_",
    "_50919_",
    "_50922_",
    "_50925_",
    "_50926_",
    "_50931_",
    "_50932_",
    "_50937_",
    "_50938_",
    "_50942_",
    "_50943_",
    "_50945_",
    "_50946_",
    "_50951_",
    "_50952_",
    "_50957_",
    "_50958_",
    "_50963_",
    "_50964_",
    "_50967_",
    "_50970_",
    "_50971_",
    "_50976_",
    "_50977_",
    "_50982_",
    "_50983_",
    "_50988_",
    "_50989_",
    "_50992_",
    "_50995_",
    "_50996_",
    "_51001_",
    "_51002_",
    "_51007_",
    "_51008_",
    "_51013_",
    "_51014_",
    "_51017_",
    "_51020_",
    "_51021_",
    "_51026_",
    "_51027_",
    "_51032_",
    "_51033_",
    "_51038_",
    "_51039_",
    "_51042_",
    "_51045_",
    "_51046_",
    "_51047_",
    "_51048_",
    "_51050_",
    "_51051_",
    "_51054_",
    "_51055_",
    "_51058_",
    "_51059_",
    "_51062_",
    "_51063_",
    "_51065_",
    "_51067_",
    "_51068_",
    "_51071_",
    "_51072_",
    "_51074_",
    "_51076_",
    "_51079_",
    "_51080_",
    "_51083_",
    "_51084_",
    "_51085_",
    "_51087_",
    "_51089_",
    "_51091_",
    "_51093_",
    "_51096_",
    "_51097_",
    "_51099_",
    "_51101_",
    "_51102_",
    "_51105_",
    "_51106_",
    "_51109_",
    "_51110_",
    "_51113_",
    "_51114_",
    "_51116_",
    "_51118_",
    "_51119_",
    "_51122_",
    "_51123_",
    "_51126_",
    "_51127_",
    "_51129_",
    "_51131_",
    "_51133_",
    "_51134_",
    "_51137_",
    "_51138_",
    "_51141_",
    "_51142_",
    "_51145_",
    "_51146_",
    "_51148_",
    "_51149_",
    "_51150_",
    "_51151_",
    "_51153_",
    "_51155_",
    "_51158_",
    "_51159_",
    "_51162_",
    "_51163_",
    "_51166_",
    "_51167_",
    "_51169_",
    "_51171_",
    "_51172_",
    "_51175_",
    "_51176_",
    "_51179_",
    "_51180_",
    "_51183_",
    "_51184_",
    "_51187_",
    "_51188_",
    "_51189_",
    "_51192_",
    "_51193_",
    "_51196_",
    "_51197_",
    "_51199_",
    "_51201_",
    "_51203_",
    "_51204_",
    "_51207_",
    "_51208_",
    "_51210_",
    "_51212_",
    "_51215_",
    "_51216_",
    "_51218_",
    "_51220_",
    "_51221_",
    "_51224_",
    "_51225_",
    "_51228_",
    "_51229_",
    "_51232_",
    "_51233_",
    "_51235_",
    "_51236_",
    "_51239_",
    "_51240_",
    "_51243_",
    "_51244_",
    "_51247_",
    "_51248_",
    "_51250_",
    "_51252_",
    "_51253_",
    "_51254_",
    "_51255_",
    "_51257_",
    "_51259_",
    "_51262_",
    "_51263_",
    "_51266_",
    "_51267_",
    "_51270_",
    "_51271_",
    "_51273_",
    "_51275_",
    "_51276_",
    "_51279_",
    "_51280_",
    "_51283_",
    "_51284_",
    "_51287_",
    "_51288_",
    "_51291_",
    "_51292_",
    "_51293_",
    "_51295_",
    "_51297_",
    "_51300_",
    "_51301_",
    "_51304_",
    "_51305_",
    "_51307_",
    "_51309_",
    "_51310_",
    "_51313_",
    "_51314_",
    "_51317_",
    "_51318_",
    "_51321_",
    "_51322_",
    "_51324_",
    "_51326_",
    "_51327_",
    "_51330_",
    "_51331_",
    "_51334_",
    "_51335_",
    "_51338_",
    "_51339_",
    "_51341_",
    "_51342_",
    "_51345_",
    "_51346_",
    "_51349_",
    "_51350_",
    "_51352_",
    "_51354_",
    "_51356_",
    "_51357_",
    "_51358_",
    "_51359_",
    "_51361_",
    "_51363_",
    "_51366_",
    "_51367_",
    "_51370_",
    "_51371_",
    "_51374_",
    "_51375_",
    "_51377_",
    "_51379_",
    "_51380_",
    "_51383_",
    "_51384_",
    "_51387_",
    "_51388_",
    "_51391_",
    "_51392_",
    "_51395_",
    "_51396_",
    "_51397_",
    "_51400_",
    "_51401_",
    "_51404_",
    "_51405_",
    "_51408_",
    "_51409_",
    "_51411_",
    "_51413_",
    "_51414_",
    "_51417_",
    "_51418_",
    "_51420_",
    "_51422_",
    "_51425_",
    "_51426_",
    "_51428_",
    "_51430_",
    "_51431_",
    "_51434_",
    "_51435_",
    "_51437_",
    "_51439_",
    "_51441_",
    "_51443_",
    "_51445_",
    "_51446_",
    "_51449_",
    "_51450_",
    "_51453_",
    "_51454_",
    "_51457_",
    "_51458_",
    "_51460_",
    "_51461_",
    "_51462_",
    "_51463_",
    "_51465_",
    "_51468_",
    "_51471_",
    "_51472_",
    "_51475_",
    "_51476_",
    "_51482_",
    "_51484_",
    "_51486_",
    "_51488_",
    "_51489_",
    "_51492_",
    "_51493_",
    "_51496_",
    "_51497_",
    "_51500_",
    "_51501_",
    "_51504_",
    "_51505_",
    "_51506_",
    "_51509_",
    "_51510_",
    "_51513_",
    "_51514_",
    "_51517_",
    "_51518_",
    "_51520_",
    "_51522_",
    "_51523_",
    "_51526_",
    "_51527_",
    "_51530_",
    "_51531_",
    "_51534_",
    "_51535_",
    "_51537_",
    "_51539_",
    "_51540_",
    "_51543_",
    "_51544_",
    "_51547_",
    "_51548_",
    "_51550_",
    "_51552_",
    "_51554_",
    "_51555_",
    "_51558_",
    "_51559_",
    "_51562_",
    "_51563_",
    "_51565_",
    "_51567_",
    "_51569_",
    "_51570_",
    "_51571_",
    "_51572_",
    "_51574_",
    "_51576_",
    "_51579_",
    "_51580_",
    "_51583_",
    "_51584_",
    "_51587_",
    "_51588_",
    "_51590_",
    "_51592_",
    "_51593_",
    "_51596_",
    "_51597_",
    "_51599_",
    "_51601_",
    "_51604_",
    "_51605_",
    "_51608_",
    "_51609_",
    "_51610_",
    "_51613_",
    "_51614_",
    "_51617_",
    "_51618_",
    "_51621_",
    "_51622_",
    "_51624_",
    "_51626_",
    "_51627_",
    "_51630_",
    "_51631_",
    "_51634_",
    "_51635_",
    "_51638_",
    "_51639_",
    "_51641_",
    "_51643_",
    "_51644_",
    "_51647_",
    "_51648_",
    "_51650_",
    "_51652_",
    "_51654_",
    "_51656_",
    "_51658_",
    "_51659_",
    "_51662_",
    "_51663_",
    "_51666_",
    "_51667_",
    "_51670_",
    "_51671_",
    "_51673_",
    "_51674_",
    "_51675_",
    "_51676_",
    "_51678_",
    "_51679_",
    "_51681_",
    "_51683_",
    "_51686_",
    "_51687_",
    "_51690_",
    "_51691_",
    "_51693_",
    "_51695_",
    "_51696_",
    "_51699_",
    "_51700_",
    "_51703_",
    "_51704_",
    "_51707_",
    "_51708_",
    "_51711_",
    "_51712_",
    "_51713_",
    "_51716_",
    "_51717_",
    "_51720_",
    "_51721_",
    "_51724_",
    "_51725_",
    "_51727_",
    "_51729_",
    "_51730_",
    "_51733_",
    "_51734_",
    "_51736_",
    "_51738_",
    "_51741_",
    "_51742_",
    "_51744_",
    "_51746_",
    "_51747_",
    "_51750_",
    "_51751_",
    "_51754_",
    "_51755_",
    "_51758_",
    "_51759_",
    "_51761_",
    "_51762_",
    "_51765_",
    "_51766_",
    "_51769_",
    "_51770_",
    "_51772_",
    "_51774_",
    "_51776_",
    "_51777_",
    "_51778_",
    "_51779_",
    "_51781_",
    "_51782_",
    "_51785_",
    "_51786_",
    "_51789_",
    "_51790_",
    "_51793_",
    "_51794_",
    "_51796_",
    "_51798_",
    "_51799_",
    "_51802_",
    "_51803_",
    "_51806_",
    "_51807_",
    "_51810_",
    "_51811_",
    "_51814_",
    "_51815_",
    "_51816_",
    "_51819_",
    "_51820_",
    "_51823_",
    "_51824_",
    "_51827_",
    "_51828_",
    "_51830_",
    "_51832_",
    "_51833_",
    "_51836_",
    "_51837_",
    "_51840_",
    "_51841_",
    "_51844_",
    "_51845_",
    "_51847_",
    "_51849_",
    "_51850_",
    "_51853_",
    "_51854_",
    "_51857_",
    "_51858_",
    "_51861_",
    "_51862_",
    "_51864_",
    "_51865_",
    "_51868_",
    "_51869_",
    "_51872_",
    "_51873_",
    "_51875_",
    "_51877_",
    "_51879_",
    "_51880_",
    "_51881_",
    "_51882_",
    "_51884_",
    "_51885_",
    "_51886_",
    "_51887_",
    "_51888_",
    "_51889_",
    "_51890_",
    "_51891_",
    "_51892_",
    "_51893_",
    "_51894_",
    "_51895_",
    "_51896_",
    "_51897_",
    "_51898_",
    "_51899_",
    "_51900_",
    "_51901_",
    "_51902_",
    "_51903_",
    "_51904_",
    "_51905_",
    "_51906_",
    "_51907_",
    "_51908_",
    "_51909_",
    "_51910_",
    "_51911_",
    "_51912_",
    "_51913_",
    "_51914_",
    "_51915_",
    "_51916_",
    "_51917_",
    "_51918_",
    "_51919_",
    "_51920_",
    "_51921_",
    "_51922_",
    "_51923_",
    "_51924_",
    "_51925_",
    "_51926_",
    "_51927_",
    "_51928_",
    "_51929_",
    "_51930_",
    "_51931_",
    "_51932_",
    "_51933_",
    "_51934_",
    "_51935_",
    "_51936_",
    "_51937_",
    "_51938_",
    "_51939_",
    "_51940_",
    "_51941_",
    "_51942_",
    "_51943_",
    "_51944_",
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
    "rebuffer585",
    "rebuffer589",
    "rebuffer605",
    "rebuffer633",
    "remap5054",
    "remap5118",
    "remap5869",
    "remap5870",
    "remap5911",
    "remap5912",
    "remap5913",
    "remap5981",
]
reason = "20 flops of the decision queue wait masks are new sinks of the clock tree, and 1489 cells of the old queue pop, wait and mask logic drive nothing after the patch and are removed"
