# Written by flow/eco.tcl from the cells that the patch adds to the clock tree and removes.
[frozen]
start = "build/snc_router_eco2/final/final.def"
keep = [
    "ports",
    "pins",
    "pin_order",
    "outline",
    "clock_tree",
    "placement",
]
except = [
    "map_rst$_DFF_P_",
    "u_recall.head_clear$_SDFFE_PP0P_",
    "u_recall.next_clear$_SDFFE_PP0P_",
    "_37760_",
    "_40268_",
    "_40269_",
    "_40270_",
    "_40271_",
    "_40540_",
    "_40545_",
    "_40562_",
    "_40563_",
    "_40833_",
    "_40834_",
    "_40835_",
    "_40836_",
    "_40837_",
    "_40838_",
    "_40839_",
    "_40840_",
    "_40841_",
    "_40842_",
    "_40847_",
    "_40916_",
    "_41109_",
    "_41111_",
    "_42234_",
    "_42235_",
    "_42236_",
    "_42237_",
    "_42398_",
    "_42410_",
    "_42426_",
    "_42430_",
    "_42431_",
    "_42432_",
    "_42433_",
    "_42436_",
    "_42466_",
    "_43283_",
    "_43293_",
    "_43331_",
    "_43447_",
    "_43448_",
    "_43449_",
    "_43450_",
    "_43451_",
    "_43452_",
    "_43453_",
    "_43454_",
    "_43455_",
    "_43456_",
    "_43458_",
    "_43462_",
    "_43463_",
    "_43467_",
    "_44680_",
    "_44681_",
    "_44703_",
    "_44704_",
    "_44709_",
    "_44713_",
    "_44717_",
    "_44721_",
    "_44722_",
    "_44732_",
    "_44733_",
    "_44742_",
    "_44756_",
    "_44768_",
    "_44940_",
    "_45355_",
    "_45356_",
    "_45357_",
    "_45550_",
    "_45551_",
    "_45552_",
    "_45553_",
    "_45554_",
    "_45555_",
    "_45556_",
    "_45557_",
    "_46145_",
    "_46148_",
    "_46152_",
    "_46156_",
    "_46160_",
    "_46163_",
    "_46167_",
    "_46171_",
    "_46347_",
    "_46349_",
    "_46350_",
    "_46351_",
    "_46352_",
    "_46353_",
    "_46354_",
    "_46355_",
    "_46356_",
    "_46357_",
    "_46358_",
    "_46359_",
    "_46361_",
    "_46364_",
    "_46365_",
    "_46366_",
    "_46367_",
    "_46368_",
    "_46370_",
    "_46601_",
    "_46610_",
    "_49092_",
    "_49093_",
    "_49096_",
    "_49097_",
    "_49117_",
    "_49118_",
    "_49119_",
    "_49120_",
    "_49121_",
    "_49122_",
    "_49123_",
    "_49124_",
    "_49125_",
    "_49126_",
    "_49127_",
    "_49128_",
    "_49129_",
    "_49130_",
    "_49131_",
    "_49132_",
    "_49133_",
    "_49134_",
    "_49135_",
    "_49136_",
    "_49137_",
    "_49138_",
    "_49139_",
    "_49140_",
    "_49141_",
    "_49142_",
    "_49143_",
    "_49144_",
    "_49146_",
    "_49147_",
    "_49562_",
    "_49571_",
    "_49580_",
    "_49589_",
    "_49598_",
    "_49607_",
    "_49616_",
    "_49625_",
    "_49634_",
    "_49643_",
    "_49652_",
    "_49661_",
    "_49670_",
    "_49679_",
    "_49688_",
    "_49697_",
    "_49706_",
    "_49715_",
    "_49724_",
    "_49733_",
    "_49742_",
    "_49852_",
    "_49861_",
    "_49870_",
    "_49881_",
    "_49890_",
    "_49899_",
    "_49908_",
    "_49917_",
    "_49926_",
    "_49935_",
    "_49944_",
    "_49953_",
    "_49962_",
    "_49971_",
    "_49980_",
    "_49989_",
    "_49998_",
    "_50007_",
    "_50016_",
    "_50025_",
    "_50034_",
    "_50043_",
    "_50052_",
    "_50061_",
    "_50070_",
    "_50076_",
    "_50077_",
    "_50078_",
    "_50079_",
    "_50108_",
    "_50109_",
    "_50110_",
    "_50111_",
    "_50114_",
    "_50115_",
    "_50116_",
    "_50117_",
    "_50118_",
    "_50119_",
    "_50120_",
    "_50121_",
    "_50122_",
    "_50123_",
    "_50126_",
    "_50127_",
    "_50128_",
    "_50129_",
    "_50130_",
    "_50131_",
    "_50132_",
    "_50133_",
    "_50134_",
    "_50135_",
    "_50136_",
    "_50137_",
    "_50138_",
    "_50139_",
    "_50140_",
    "_50141_",
    "_50142_",
    "_50144_",
    "_50148_",
    "_50149_",
    "_50150_",
    "_50151_",
    "_50162_",
    "_50163_",
    "_50165_",
    "_50166_",
    "_50167_",
    "_50172_",
    "_50173_",
    "_50174_",
    "_50175_",
    "_50176_",
    "_50177_",
    "_50178_",
    "_50181_",
    "_50182_",
    "_50183_",
    "_50184_",
    "_50185_",
    "_50186_",
    "_50189_",
    "_50190_",
    "_50191_",
    "_50192_",
    "_50193_",
    "_50194_",
    "_50197_",
    "_50198_",
    "_50199_",
    "_50200_",
    "_50201_",
    "_50202_",
    "_50203_",
    "_50204_",
    "_50205_",
    "_50206_",
    "_50207_",
    "_50208_",
    "_50209_",
    "_50210_",
    "_50211_",
    "_50212_",
    "_50214_",
    "_50215_",
    "_50216_",
    "_50217_",
    "_50219_",
    "_50220_",
    "_50221_",
    "_50222_",
    "_50224_",
    "_50225_",
    "_50226_",
    "_50228_",
    "_50229_",
    "_50230_",
    "_50232_",
    "_50233_",
    "_50234_",
    "_50235_",
    "_50237_",
    "_50239_",
    "_50240_",
    "_50241_",
    "_50242_",
    "_50243_",
    "_50244_",
    "_50245_",
    "_50247_",
    "_50248_",
    "_50249_",
    "_50250_",
    "_50251_",
    "_50252_",
    "_50253_",
    "_50254_",
    "_50255_",
    "_50272_",
    "_50566_",
    "_50569_",
    "_50572_",
    "_50577_",
    "_50582_",
    "_50584_",
    "_50590_",
    "_50593_",
    "_50596_",
    "_50597_",
    "_50598_",
    "_50599_",
    "_50600_",
    "_50601_",
    "_50602_",
    "_50603_",
    "_50604_",
    "_50605_",
    "_50606_",
    "_50607_",
    "_50608_",
    "_50609_",
    "_50610_",
    "_50611_",
    "_50612_",
    "_50613_",
    "_50615_",
    "_50616_",
    "_50624_",
    "_50626_",
    "_50627_",
    "_50628_",
    "_50629_",
    "_50630_",
    "_50631_",
    "_50632_",
    "_50633_",
    "_50634_",
    "_50635_",
    "_50636_",
    "_50670_",
    "_50671_",
    "_50676_",
    "_50677_",
    "_50678_",
    "_50679_",
    "_50684_",
    "_50685_",
    "_50690_",
    "_50691_",
    "_50692_",
    "_50693_",
    "_50694_",
    "_50696_",
    "_50699_",
    "_50700_",
    "_50701_",
    "_50703_",
    "_50705_",
    "_50707_",
    "_50709_",
    "_50710_",
    "_50711_",
    "_50712_",
    "_50713_",
    "_50715_",
    "_50718_",
    "_50721_",
    "_50723_",
    "_50724_",
    "_50725_",
    "_50727_",
    "_50728_",
    "_50730_",
    "_50731_",
    "_50735_",
    "_50739_",
    "_50741_",
    "_50742_",
    "_50743_",
    "_50744_",
    "_50746_",
    "_50747_",
    "_50749_",
    "_50750_",
    "_50754_",
    "_50758_",
    "_50760_",
    "_50761_",
    "_50762_",
    "_50763_",
    "_50765_",
    "_50766_",
    "_50768_",
    "_50769_",
    "_50773_",
    "_50776_",
    "_50777_",
    "_50779_",
    "_50780_",
    "_50781_",
    "_50782_",
    "_50783_",
    "_50785_",
    "_50787_",
    "_50790_",
    "_50791_",
    "_50792_",
    "_50793_",
    "_50794_",
    "_50795_",
    "_50796_",
    "_50798_",
    "_50799_",
    "_50801_",
    "_50802_",
    "_50806_",
    "_50810_",
    "_50812_",
    "_50813_",
    "_50814_",
    "_50815_",
    "_50817_",
    "_50818_",
    "_50820_",
    "_50821_",
    "_50825_",
    "_50829_",
    "_50831_",
    "_50835_",
    "_50836_",
    "_50837_",
    "_50838_",
    "_50839_",
    "_50843_",
    "_50844_",
    "_50845_",
    "_50846_",
    "_50847_",
    "_50848_",
    "_50849_",
    "_50850_",
    "_50851_",
    "_50852_",
    "_50853_",
    "_50854_",
    "_50855_",
    "_50856_",
    "_50857_",
    "_50858_",
    "_50859_",
    "_50860_",
    "_50861_",
    "_50862_",
    "_50863_",
    "_50864_",
    "_50866_",
    "_50867_",
    "_50868_",
    "_50869_",
    "_52327_",
    "_52328_",
    "_52331_",
    "_52333_",
    "_52334_",
    "_52335_",
    "_52336_",
    "_52337_",
    "_52338_",
    "_52339_",
    "_52340_",
    "_52517_",
    "_52518_",
    "_53015_",
    "_53016_",
    "_53017_",
    "_53018_",
    "_53019_",
    "_53021_",
    "_53022_",
    "_53023_",
    "_53024_",
    "_53026_",
    "_53027_",
    "_53028_",
    "_53029_",
    "_53030_",
    "_53031_",
    "_53032_",
    "_53035_",
    "_53036_",
    "_53037_",
    "_53039_",
    "_53040_",
    "_53041_",
    "_53042_",
    "_53043_",
    "_53044_",
    "_53045_",
    "_53046_",
    "_53047_",
    "_53048_",
    "_53049_",
    "_53050_",
    "_53051_",
    "_53052_",
    "_53053_",
    "_53054_",
    "_53055_",
    "_53056_",
    "_53057_",
    "_53058_",
    "_53059_",
    "_53060_",
    "_53061_",
    "_53062_",
    "_53063_",
    "_53064_",
    "_53065_",
    "_53066_",
    "_53067_",
    "_53068_",
    "_53069_",
    "_53070_",
    "_53073_",
    "_53074_",
    "_53076_",
    "_53077_",
    "_53078_",
    "_53079_",
    "_53080_",
    "_53081_",
    "_53082_",
    "_53083_",
    "_53084_",
    "_53085_",
    "_53086_",
    "_53087_",
    "_53088_",
    "_53089_",
    "_53090_",
    "_53091_",
    "_53092_",
    "_53093_",
    "_53094_",
    "_53095_",
    "_53096_",
    "_53097_",
    "_53098_",
    "_53099_",
    "_53104_",
    "_53105_",
    "_53106_",
    "_53107_",
    "_53169_",
    "_53170_",
    "_53171_",
    "_53172_",
    "_53173_",
    "_53174_",
    "_53175_",
    "_53176_",
    "_53178_",
    "_53181_",
    "_53182_",
    "_53183_",
    "_53184_",
    "_53185_",
    "_53193_",
    "_53194_",
    "_53195_",
    "_53196_",
    "_53197_",
    "_53198_",
    "_53199_",
    "_53200_",
    "_53201_",
    "_53202_",
    "_53203_",
    "_53204_",
    "_53205_",
    "_53206_",
    "_53207_",
    "_53208_",
    "_53209_",
    "_53220_",
    "_53221_",
    "_53222_",
    "_53223_",
    "_53224_",
    "_53225_",
    "_53226_",
    "_53227_",
    "_53228_",
    "_53229_",
    "_53230_",
    "_53231_",
    "_53232_",
    "_53233_",
    "_53234_",
    "_53235_",
    "_53236_",
    "_53237_",
    "_53238_",
    "_53239_",
    "_53240_",
    "_53241_",
    "_53242_",
    "_53243_",
    "_53244_",
    "_53245_",
    "_53246_",
    "_53247_",
    "_53248_",
    "_53249_",
    "_53250_",
    "_53251_",
    "_53252_",
    "_53253_",
    "_53254_",
    "_53255_",
    "_53256_",
    "_53257_",
    "_53258_",
    "_53259_",
    "_53260_",
    "_53261_",
    "_53262_",
    "_53263_",
    "_53264_",
    "_53265_",
    "_53266_",
    "_53267_",
    "_53268_",
    "_53269_",
    "_53270_",
    "_53271_",
    "_53272_",
    "_53273_",
    "_53274_",
    "_53282_",
    "_53284_",
    "_53285_",
    "_53286_",
    "_53287_",
    "_53288_",
    "_53289_",
    "_53290_",
    "_53291_",
    "_53292_",
    "_53293_",
    "_53294_",
    "_53295_",
    "_53296_",
    "_53297_",
    "_53298_",
    "_53299_",
    "_53300_",
    "_53301_",
    "_53302_",
    "_53303_",
    "_53304_",
    "_53305_",
    "_53306_",
    "_53307_",
    "_53308_",
    "_53309_",
    "_53310_",
    "_53311_",
    "_53312_",
    "_53313_",
    "_53314_",
    "_53315_",
    "_53316_",
    "_53317_",
    "_53318_",
    "_53319_",
    "_53320_",
    "_53321_",
    "_53322_",
    "_53323_",
    "_53324_",
    "_53338_",
    "_53339_",
    "_53345_",
    "_53346_",
    "_53347_",
    "_53348_",
    "_53349_",
    "_53350_",
    "_53351_",
    "_53352_",
    "_53353_",
    "_53354_",
    "_53355_",
    "_53356_",
    "_53357_",
    "_53358_",
    "_53359_",
    "_53360_",
    "_53361_",
    "_53362_",
    "_53363_",
    "_53364_",
    "_53365_",
    "_53366_",
    "_53367_",
    "_53368_",
    "_53369_",
    "_53370_",
    "_53371_",
    "_53372_",
    "_53373_",
    "_53374_",
    "_53375_",
    "_53376_",
    "_53377_",
    "_53378_",
    "_53379_",
    "_53380_",
    "_53381_",
    "_53382_",
    "_53383_",
    "_53384_",
    "_53385_",
    "_53386_",
    "_53387_",
    "_53388_",
    "_53389_",
    "_53390_",
    "_53391_",
    "_53392_",
    "_53393_",
    "_53394_",
    "_53395_",
    "_53396_",
    "_53397_",
    "_53398_",
    "_53399_",
    "_53400_",
    "_53409_",
    "_53410_",
    "_53411_",
    "_53412_",
    "_53413_",
    "_53414_",
    "_53415_",
    "_53416_",
    "_53417_",
    "_53418_",
    "_53419_",
    "_53420_",
    "_53421_",
    "_53422_",
    "_53423_",
    "_53424_",
    "_53425_",
    "_53426_",
    "_53427_",
    "_53428_",
    "_53430_",
    "_53432_",
    "_53433_",
    "_53434_",
    "_53435_",
    "_53436_",
    "_53437_",
    "_53444_",
    "_53445_",
    "_53447_",
    "_53448_",
    "_53449_",
    "_53450_",
    "_53451_",
    "_53452_",
    "_53453_",
    "_53454_",
    "_53455_",
    "_53456_",
    "_53457_",
    "_53458_",
    "_53459_",
    "_53460_",
    "_53461_",
    "_53462_",
    "_53463_",
    "_53464_",
    "_53465_",
    "_53466_",
    "_53467_",
    "_53468_",
    "_53469_",
    "_53470_",
    "_53471_",
    "_53472_",
    "_53473_",
    "_53474_",
    "_53475_",
    "_53476_",
    "_53477_",
    "_53479_",
    "_53480_",
    "_53481_",
    "_53482_",
    "_53483_",
    "_53485_",
    "_53486_",
    "_53487_",
    "_53488_",
    "_53489_",
    "_53490_",
    "_53491_",
    "_53492_",
    "_53493_",
    "_53494_",
    "_53495_",
    "_53496_",
    "_53497_",
    "_53498_",
    "_53499_",
    "_53500_",
    "_53501_",
    "_53502_",
    "_53503_",
    "_53504_",
    "_53505_",
    "_53506_",
    "_53507_",
    "_53508_",
    "_53509_",
    "_53510_",
    "_53511_",
    "_53512_",
    "_53513_",
    "_53523_",
    "_53524_",
    "_53525_",
    "_53526_",
    "_53527_",
    "_53528_",
    "_53529_",
    "_53530_",
    "_53531_",
    "_53532_",
    "_53533_",
    "_53534_",
    "_53535_",
    "_53536_",
    "_53537_",
    "_53538_",
    "_53539_",
    "_53540_",
    "_53541_",
    "_53542_",
    "_53543_",
    "_53544_",
    "_53545_",
    "_53546_",
    "_53547_",
    "_53548_",
    "_53549_",
    "_53550_",
    "_53551_",
    "_53552_",
    "_53553_",
    "_53554_",
    "_53555_",
    "_53556_",
    "_53557_",
    "_53558_",
    "_53559_",
    "_53560_",
    "_53561_",
    "_53562_",
    "_53563_",
    "_53564_",
    "_53565_",
    "_53566_",
    "_53567_",
    "_53568_",
    "_53569_",
    "_53570_",
    "_53571_",
    "_53572_",
    "_53573_",
    "_53574_",
    "_53575_",
    "_53576_",
    "_53578_",
    "_53579_",
    "_53580_",
    "_53581_",
    "_53582_",
    "_53583_",
    "_53584_",
    "_53585_",
    "_53586_",
    "_53587_",
    "_53588_",
    "_53593_",
    "_53596_",
    "_53597_",
    "_53598_",
    "_53599_",
    "_53600_",
    "_53601_",
    "_53602_",
    "_53603_",
    "_53604_",
    "_53605_",
    "_53606_",
    "_53607_",
    "_53608_",
    "_53609_",
    "_53610_",
    "_53611_",
    "_53612_",
    "_53613_",
    "_53614_",
    "_53615_",
    "_53616_",
    "_53617_",
    "_53618_",
    "_53619_",
    "_53620_",
    "_53621_",
    "_53622_",
    "_53623_",
    "_53624_",
    "_53625_",
    "_53626_",
    "_53627_",
    "_53628_",
    "_53629_",
    "_53630_",
    "_53631_",
    "_53632_",
    "_53633_",
    "_53634_",
    "_53635_",
    "_53636_",
    "_53637_",
    "_53638_",
    "_53639_",
    "_53640_",
    "_53641_",
    "_53642_",
    "_53643_",
    "_53644_",
    "_53645_",
    "_53646_",
    "_53647_",
    "_53648_",
    "_53649_",
    "_53655_",
    "_53656_",
    "_53658_",
    "_53659_",
    "_53660_",
    "_53668_",
    "_53670_",
    "_53671_",
    "_53672_",
    "_53673_",
    "_53674_",
    "_53675_",
    "_53676_",
    "_53677_",
    "_53678_",
    "_53679_",
    "_53680_",
    "_53681_",
    "_53682_",
    "_53683_",
    "_53684_",
    "_53685_",
    "_53686_",
    "_53687_",
    "_53688_",
    "_53689_",
    "_53690_",
    "_53691_",
    "_53692_",
    "_53693_",
    "_53694_",
    "_53695_",
    "_53696_",
    "_53697_",
    "_53698_",
    "_53699_",
    "_53700_",
    "_53701_",
    "_53702_",
    "_53703_",
    "_53704_",
    "_53705_",
    "_53706_",
    "_53707_",
    "_53708_",
    "_53709_",
    "_53710_",
    "_53711_",
    "_53712_",
    "_53713_",
    "_53714_",
    "_53715_",
    "_53716_",
    "_53717_",
    "_53718_",
    "_53719_",
    "_53720_",
    "_53721_",
    "_53722_",
    "_53723_",
    "_53724_",
    "_53725_",
    "_53726_",
    "_53731_",
    "_53732_",
    "_53733_",
    "_53734_",
    "_53735_",
    "_53736_",
    "_53737_",
    "_53738_",
    "_53739_",
    "_53740_",
    "_53741_",
    "_53742_",
    "_53743_",
    "_53744_",
    "_53745_",
    "_53746_",
    "_53747_",
    "_53748_",
    "_53749_",
    "_53750_",
    "_53751_",
    "_53752_",
    "_53753_",
    "_53754_",
    "_53755_",
    "_53756_",
    "_53757_",
    "_53758_",
    "_53759_",
    "_53760_",
    "_53761_",
    "_53762_",
    "_53763_",
    "_53764_",
    "_53765_",
    "_53766_",
    "_53767_",
    "_53768_",
    "_53769_",
    "_53770_",
    "_53771_",
    "_53772_",
    "_53773_",
    "_53774_",
    "_53775_",
    "_53776_",
    "_53777_",
    "_53778_",
    "_53779_",
    "_53780_",
    "_53781_",
    "_53782_",
    "_53783_",
    "_53784_",
    "_53788_",
    "_53789_",
    "_53790_",
    "_53791_",
    "_53792_",
    "_53800_",
    "_53802_",
    "_53803_",
    "_53804_",
    "_53805_",
    "_53806_",
    "_53807_",
    "_53808_",
    "_53809_",
    "_53810_",
    "_53811_",
    "_53812_",
    "_53813_",
    "_53814_",
    "_53815_",
    "_53816_",
    "_53817_",
    "_53818_",
    "_53819_",
    "_53820_",
    "_53821_",
    "_53822_",
    "_53823_",
    "_53824_",
    "_53825_",
    "_53826_",
    "_53827_",
    "_53828_",
    "_53829_",
    "_53830_",
    "_53831_",
    "_53832_",
    "_53833_",
    "_53834_",
    "_53835_",
    "_53836_",
    "_53837_",
    "_53838_",
    "_53839_",
    "_53840_",
    "_53841_",
    "_53842_",
    "_53843_",
    "_53844_",
    "_53845_",
    "_53846_",
    "_53847_",
    "_53848_",
    "_53849_",
    "_53850_",
    "_53851_",
    "_53852_",
    "_53853_",
    "_53854_",
    "_53855_",
    "_53856_",
    "_53857_",
    "_53858_",
    "_53859_",
    "_53860_",
    "_53861_",
    "_53862_",
    "_53863_",
    "_53864_",
    "_53866_",
    "_53867_",
    "_53868_",
    "_53869_",
    "_53870_",
    "_53873_",
    "_53874_",
    "_53875_",
    "_53876_",
    "_53877_",
    "_53878_",
    "_53879_",
    "_53880_",
    "_53881_",
    "_53882_",
    "_53883_",
    "_53884_",
    "_53885_",
    "_53886_",
    "_53887_",
    "_53888_",
    "_53889_",
    "_53890_",
    "_53891_",
    "_53892_",
    "_53893_",
    "_53894_",
    "_53895_",
    "_53896_",
    "_53897_",
    "_53898_",
    "_53899_",
    "_53900_",
    "_53901_",
    "_53902_",
    "_53903_",
    "_53904_",
    "_53905_",
    "_53906_",
    "_53907_",
    "_53908_",
    "_53909_",
    "_53910_",
    "_53911_",
    "_53912_",
    "_53913_",
    "_53914_",
    "_53915_",
    "_53916_",
    "_53917_",
    "_53918_",
    "_53919_",
    "_53920_",
    "_53921_",
    "_53922_",
    "_53923_",
    "_53924_",
    "_53925_",
    "_53926_",
    "_53927_",
    "_53930_",
    "_53931_",
    "_53932_",
    "_53933_",
    "_53934_",
    "_53935_",
    "_53936_",
    "_53937_",
    "_53938_",
    "_53939_",
    "_53940_",
    "_53941_",
    "_53942_",
    "_53943_",
    "_53944_",
    "_53945_",
    "_53946_",
    "_53947_",
    "_53948_",
    "_53949_",
    "_53950_",
    "_53951_",
    "_53952_",
    "_53953_",
    "_53954_",
    "_53955_",
    "_53956_",
    "_53957_",
    "_53958_",
    "_53959_",
    "_53960_",
    "_53961_",
    "_53962_",
    "_53963_",
    "_53964_",
    "_53965_",
    "_53966_",
    "_53967_",
    "_53968_",
    "_53969_",
    "_53970_",
    "_53971_",
    "_53972_",
    "_53973_",
    "_53974_",
    "_53975_",
    "_53976_",
    "_53977_",
    "_53978_",
    "_53979_",
    "_53980_",
    "_53981_",
    "_53982_",
    "_53983_",
    "_53986_",
    "_53991_",
    "_53992_",
    "_53993_",
    "_53994_",
    "_53996_",
    "_53997_",
    "_53998_",
    "_53999_",
    "_54000_",
    "_54001_",
    "_54002_",
    "_54003_",
    "_54004_",
    "_54005_",
    "_54006_",
    "_54007_",
    "_54008_",
    "_54009_",
    "_54010_",
    "_54011_",
    "_54012_",
    "_54013_",
    "_54014_",
    "_54015_",
    "_54016_",
    "_54017_",
    "_54018_",
    "_54019_",
    "_54020_",
    "_54021_",
    "_54022_",
    "_54023_",
    "_54024_",
    "_54025_",
    "_54026_",
    "_54027_",
    "_54028_",
    "_54029_",
    "_54030_",
    "_54031_",
    "_54032_",
    "_54033_",
    "_54034_",
    "_54035_",
    "_54036_",
    "_54037_",
    "_54038_",
    "_54039_",
    "_54040_",
    "_54041_",
    "_54042_",
    "_54043_",
    "_54044_",
    "_54045_",
    "_54046_",
    "_54047_",
    "_54048_",
    "_54049_",
    "_54050_",
    "_54051_",
    "_54052_",
    "_54053_",
    "_54054_",
    "_54055_",
    "_54056_",
    "_54057_",
    "_54058_",
    "_54059_",
    "_54060_",
    "_54061_",
    "_54062_",
    "_54063_",
    "_54064_",
    "_54065_",
    "_54066_",
    "_54067_",
    "_54068_",
    "_54069_",
    "_54070_",
    "_54071_",
    "_54072_",
    "_54073_",
    "_54074_",
    "_54075_",
    "_54076_",
    "_54077_",
    "_54078_",
    "_54079_",
    "_54080_",
    "_54081_",
    "_54082_",
    "_54083_",
    "_54084_",
    "_54085_",
    "_54086_",
    "_54087_",
    "_54088_",
    "_54089_",
    "_54090_",
    "_54091_",
    "_54092_",
    "_54093_",
    "_54094_",
    "_54095_",
    "_54096_",
    "_54097_",
    "_54098_",
    "_54099_",
    "_54100_",
    "_54101_",
    "_54102_",
    "_54103_",
    "_54104_",
    "_54105_",
    "_54106_",
    "_54107_",
    "_54108_",
    "_54109_",
    "_54110_",
    "_54111_",
    "_54112_",
    "_54113_",
    "_54114_",
    "_54115_",
    "_54116_",
    "_54117_",
    "_54118_",
    "_54119_",
    "_54120_",
    "_54121_",
    "_54122_",
    "_54123_",
    "_54124_",
    "_54125_",
    "_54126_",
    "_54127_",
    "_54128_",
    "_54129_",
    "_54130_",
    "_54131_",
    "_54132_",
    "_54133_",
    "_54134_",
    "_54135_",
    "_54136_",
    "_54137_",
    "_54138_",
    "_54139_",
    "_54140_",
    "_54141_",
    "_54142_",
    "_54143_",
    "_54144_",
    "_54145_",
    "_54146_",
    "_54147_",
    "_54148_",
    "_54149_",
    "_54150_",
    "_54151_",
    "_54152_",
    "_54153_",
    "_54154_",
    "_54155_",
    "_54156_",
    "_54157_",
    "_54158_",
    "_54159_",
    "_54160_",
    "_54161_",
    "_54162_",
    "_54163_",
    "_54164_",
    "_54165_",
    "_54167_",
    "_54168_",
    "_54169_",
    "_54170_",
    "_54171_",
    "_54172_",
    "_54173_",
    "_54174_",
    "_54175_",
    "_54176_",
    "_54178_",
    "_54180_",
    "_54181_",
    "_54182_",
    "_54183_",
    "_54187_",
    "_54188_",
    "_54189_",
    "_54190_",
    "_54191_",
    "_54192_",
    "_54193_",
    "_54194_",
    "_54195_",
    "_54196_",
    "_54197_",
    "_54198_",
    "_54199_",
    "_54200_",
    "_54201_",
    "_54202_",
    "_54203_",
    "_54204_",
    "_54206_",
    "_54207_",
    "_54208_",
    "_54210_",
    "_54211_",
    "_54212_",
    "_54213_",
    "_54214_",
    "_54215_",
    "_54216_",
    "_54217_",
    "_54218_",
    "_54219_",
    "_54220_",
    "_54221_",
    "_54222_",
    "_54223_",
    "_54224_",
    "_54225_",
    "_54226_",
    "_54227_",
    "_54228_",
    "_54229_",
    "_54230_",
    "_54231_",
    "_54232_",
    "_54233_",
    "_54234_",
    "_54235_",
    "_54236_",
    "_54237_",
    "_54238_",
    "_54239_",
    "_54240_",
    "_54241_",
    "_54242_",
    "_54243_",
    "_54244_",
    "_54245_",
    "_54246_",
    "_54251_",
    "_54252_",
    "_54253_",
    "_54254_",
    "_54255_",
    "_54256_",
    "_54257_",
    "_54258_",
    "_54259_",
    "_54260_",
    "_54261_",
    "_54262_",
    "_54263_",
    "_54264_",
    "_54265_",
    "_54266_",
    "_54267_",
    "_54268_",
    "_54269_",
    "_54270_",
    "_54271_",
    "_54272_",
    "_54273_",
    "_54274_",
    "_54275_",
    "_54276_",
    "_54277_",
    "_54278_",
    "_54279_",
    "_54280_",
    "_54281_",
    "_54282_",
    "_54283_",
    "_54284_",
    "_54285_",
    "_54286_",
    "_54287_",
    "_54288_",
    "_54289_",
    "_54290_",
    "_54291_",
    "_54292_",
    "_54293_",
    "_54294_",
    "_54295_",
    "_54296_",
    "_54297_",
    "_54298_",
    "_54299_",
    "_54300_",
    "_54301_",
    "_54302_",
    "_54303_",
    "_54304_",
    "_54305_",
    "_54306_",
    "_54308_",
    "_54309_",
    "_54310_",
    "_54311_",
    "_54312_",
    "_54313_",
    "_54314_",
    "_54315_",
    "_54316_",
    "_54317_",
    "_54318_",
    "_54319_",
    "_54320_",
    "_54321_",
    "_54322_",
    "_54323_",
    "_54324_",
    "_54325_",
    "_54326_",
    "_54327_",
    "_54328_",
    "_54329_",
    "_54330_",
    "_54331_",
    "_54332_",
    "_54333_",
    "_54334_",
    "_54335_",
    "_54336_",
    "_54337_",
    "_54338_",
    "_54339_",
    "_54340_",
    "_54341_",
    "_54342_",
    "_54343_",
    "_54344_",
    "_54345_",
    "_54346_",
    "_54347_",
    "_54348_",
    "_54349_",
    "_54350_",
    "_54351_",
    "_54352_",
    "_54353_",
    "_54354_",
    "_54355_",
    "_54356_",
    "_54357_",
    "_54358_",
    "_54359_",
    "_54360_",
    "_54361_",
    "_54362_",
    "_54363_",
    "_54364_",
    "_54365_",
    "_54366_",
    "_54367_",
    "_54368_",
    "_54369_",
    "_54370_",
    "_54371_",
    "_54372_",
    "_54373_",
    "_54374_",
    "_54375_",
    "_54376_",
    "_54377_",
    "_54378_",
    "_54379_",
    "_54380_",
    "_54381_",
    "_54382_",
    "_54383_",
    "_54384_",
    "_54385_",
    "_54386_",
    "_54387_",
    "_54388_",
    "_54389_",
    "_54390_",
    "_54391_",
    "_54392_",
    "_54393_",
    "_54394_",
    "_54395_",
    "_54396_",
    "_54397_",
    "_54398_",
    "_54399_",
    "_54400_",
    "_54401_",
    "_54402_",
    "_54403_",
    "_54404_",
    "_54405_",
    "_54406_",
    "_54407_",
    "_54408_",
    "_54409_",
    "_54410_",
    "_54411_",
    "_54412_",
    "_54413_",
    "_54414_",
    "_54416_",
    "_54417_",
    "_54418_",
    "_54419_",
    "_54420_",
    "_54421_",
    "_54422_",
    "_54423_",
    "_54424_",
    "_54425_",
    "_54426_",
    "_54427_",
    "_54428_",
    "_54429_",
    "_54430_",
    "_54431_",
    "_54432_",
    "_54433_",
    "_54434_",
    "_54435_",
    "_54436_",
    "_54437_",
    "_54438_",
    "_54439_",
    "_54440_",
    "_54441_",
    "_54442_",
    "_54443_",
    "_54444_",
    "_54445_",
    "_54446_",
    "_54447_",
    "_54448_",
    "_54449_",
    "_54450_",
    "_54451_",
    "_54452_",
    "_54453_",
    "_54454_",
    "_54455_",
    "_54456_",
    "_54457_",
    "_54458_",
    "_54459_",
    "_54460_",
    "_54461_",
    "_54462_",
    "_54463_",
    "_54464_",
    "_54465_",
    "_54466_",
    "_54467_",
    "_54468_",
    "_54469_",
    "_54470_",
    "_54471_",
    "_54472_",
    "_54473_",
    "_54474_",
    "_54475_",
    "_54476_",
    "_54477_",
    "_54478_",
    "_54479_",
    "_54480_",
    "_54481_",
    "_54482_",
    "_54483_",
    "_54484_",
    "_54485_",
    "_54486_",
    "_54487_",
    "_54488_",
    "_54489_",
    "_54490_",
    "_54491_",
    "_54492_",
    "_54493_",
    "_54494_",
    "_54495_",
    "_54496_",
    "_54497_",
    "_54498_",
    "_54499_",
    "_54500_",
    "_54501_",
    "_54502_",
    "_54503_",
    "_54504_",
    "_54505_",
    "_54506_",
    "_54507_",
    "_54508_",
    "_54509_",
    "_54510_",
    "_54511_",
    "_54512_",
    "_54513_",
    "_54514_",
    "_54515_",
    "_54516_",
    "_54517_",
    "_54518_",
    "_54519_",
    "_54520_",
    "_54521_",
    "_54522_",
    "_54523_",
    "_54524_",
    "_54525_",
    "_54526_",
    "_54527_",
    "_54528_",
    "_54529_",
    "_54530_",
    "_54531_",
    "_54532_",
    "_54533_",
    "_54534_",
    "_54535_",
    "_54537_",
    "_54538_",
    "_54539_",
    "_54540_",
    "_54541_",
    "_54544_",
    "_54547_",
    "_57084_",
    "_57089_",
    "_57090_",
    "_57091_",
    "_57092_",
    "_57093_",
    "_57099_",
    "_57100_",
    "_57101_",
    "_57124_",
    "_57125_",
    "_57126_",
    "_57128_",
    "_57129_",
    "_57130_",
    "_57131_",
    "hold6674",
    "load_slew4002",
    "rebuffer1710",
    "rebuffer1775",
    "rebuffer2149",
    "rebuffer238",
    "rebuffer239",
    "rebuffer2407",
    "rebuffer2408",
    "rebuffer2409",
    "rebuffer2410",
    "rebuffer2411",
    "rebuffer2412",
    "rebuffer2413",
    "rebuffer2414",
    "rebuffer2420",
    "rebuffer256",
    "rebuffer2654",
    "rebuffer2662",
    "rebuffer2666",
    "rebuffer2678",
    "rebuffer2679",
    "rebuffer2685",
    "rebuffer2686",
    "rebuffer2688",
    "rebuffer2710",
    "rebuffer2801",
    "rebuffer2834",
    "rebuffer2841",
    "rebuffer2842",
    "rebuffer2843",
    "rebuffer2844",
    "rebuffer2845",
    "rebuffer2846",
    "rebuffer2847",
    "rebuffer2848",
    "rebuffer2849",
    "rebuffer3039",
    "rebuffer3040",
    "rebuffer3041",
    "rebuffer3042",
    "rebuffer3162",
    "remap5182",
    "remap5230",
    "remap5265",
    "remap5355",
    "remap5399",
    "remap5400",
    "remap5439",
    "remap5446",
    "remap5541",
    "remap5542",
    "remap5543",
    "remap5544",
    "remap5545",
    "remap5546",
    "remap5549",
    "remap5550",
    "remap5551",
    "remap5552",
    "remap5555",
    "remap5556",
    "remap5557",
    "remap5558",
    "remap5559",
    "remap5989",
    "remap5990",
    "remap6005",
    "remap6006",
    "remap6026",
    "remap6027",
    "remap6046",
    "remap6054",
    "remap6055",
    "remap6056",
    "remap6057",
    "remap6058",
    "remap6059",
    "remap6060",
    "remap6118",
    "remap6119",
    "remap6120",
    "remap6121",
    "remap6122",
    "remap6123",
    "u_recall.out_wait0[0]$_DFFE_PP_",
    "u_recall.out_wait0[1]$_DFFE_PP_",
    "u_recall.out_wait0[2]$_DFFE_PP_",
    "u_recall.out_wait0[3]$_DFFE_PP_",
    "u_recall.out_wait1[0]$_DFFE_PP_",
    "u_recall.out_wait1[1]$_DFFE_PP_",
    "u_recall.out_wait1[2]$_DFFE_PP_",
    "u_recall.out_wait1[3]$_DFFE_PP_",
    "u_recall.released$_SDFFE_PP0P_",
]
reason = "3 flops of the recall order check and map reset are new sinks of the clock tree, and 1906 cells of the old recall release and order check drive nothing after the patch and are removed"
