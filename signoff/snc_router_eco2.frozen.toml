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
    "u_cfg.err_bank[0]$_SDFFE_PP0P_",
    "u_cfg.err_bank[1]$_SDFFE_PP0P_",
    "u_cfg.err_bank[2]$_SDFFE_PP0P_",
    "u_cfg.err_bank[3]$_SDFFE_PP0P_",
    "u_cfg.err_double$_SDFFE_PP0P_",
    "u_cfg.err_set[0]$_SDFFE_PP0P_",
    "u_cfg.err_set[1]$_SDFFE_PP0P_",
    "u_cfg.err_set[2]$_SDFFE_PP0P_",
    "u_cfg.err_set[3]$_SDFFE_PP0P_",
    "u_cfg.err_set[4]$_SDFFE_PP0P_",
    "u_cfg.err_set[5]$_SDFFE_PP0P_",
    "u_cfg.err_set[6]$_SDFFE_PP0P_",
    "u_cfg.err_set[7]$_SDFFE_PP0P_",
    "u_cfg.err_valid$_SDFFE_PP0P_",
    "u_cfg.log_bank_q[0]$_SDFF_PP0_",
    "u_cfg.log_bank_q[1]$_SDFF_PP0_",
    "u_cfg.log_bank_q[2]$_SDFF_PP0_",
    "u_cfg.log_bank_q[3]$_DFF_P_",
    "u_cfg.log_double_q$_SDFF_PP0_",
    "u_cfg.log_q$_SDFF_PP0_",
    "u_cfg.log_set_q[0]$_SDFF_PP0_",
    "u_cfg.log_set_q[1]$_SDFF_PP0_",
    "u_cfg.log_set_q[2]$_SDFF_PP0_",
    "u_cfg.log_set_q[3]$_SDFF_PP0_",
    "u_cfg.log_set_q[4]$_SDFF_PP0_",
    "u_cfg.log_set_q[5]$_SDFF_PP0_",
    "u_cfg.log_set_q[6]$_SDFF_PP0_",
    "u_cfg.log_set_q[7]$_SDFF_PP0_",
    "_42149_",
    "_42151_",
    "_42155_",
    "_42158_",
    "_42162_",
    "_42163_",
    "_42164_",
    "_42167_",
    "_42170_",
    "_42175_",
    "_42176_",
    "_42177_",
    "_42178_",
    "_42539_",
    "_42540_",
    "_42541_",
    "_42542_",
    "_42544_",
    "_42545_",
    "_43729_",
    "_43733_",
    "_43734_",
    "_43735_",
    "_43737_",
    "_43738_",
    "_43740_",
    "_43741_",
    "_43744_",
    "_43745_",
    "_43746_",
    "_43782_",
    "_43783_",
    "_43785_",
    "_43786_",
    "_43787_",
    "_43788_",
    "_43789_",
    "_44051_",
    "_44052_",
    "_44053_",
    "_44553_",
    "_44559_",
    "_44561_",
    "_44562_",
    "_44563_",
    "_46092_",
    "_46093_",
    "_46094_",
    "_46095_",
    "_46096_",
    "_46097_",
    "_46780_",
    "_46781_",
    "_46782_",
    "_46785_",
    "_46786_",
    "_46787_",
    "_46788_",
    "_46789_",
    "_46790_",
    "_46791_",
    "_46792_",
    "_46793_",
    "_46794_",
    "_46795_",
    "_46796_",
    "_46797_",
    "_46798_",
    "_46799_",
    "_46800_",
    "_46801_",
    "_46802_",
    "_46803_",
    "_46804_",
    "_46806_",
    "_46807_",
    "_46808_",
    "_46809_",
    "_46810_",
    "_46811_",
    "_46812_",
    "_46813_",
    "_46814_",
    "_46815_",
    "_46816_",
    "_46817_",
    "_46821_",
    "_46822_",
    "_46823_",
    "_46824_",
    "_46825_",
    "_46826_",
    "_46828_",
    "_46829_",
    "_46830_",
    "_46831_",
    "_46832_",
    "_46833_",
    "_46834_",
    "_46835_",
    "_46836_",
    "_46837_",
    "_46838_",
    "_46839_",
    "_46840_",
    "_46841_",
    "_46842_",
    "_46843_",
    "_46844_",
    "_46846_",
    "_46847_",
    "_46848_",
    "_46849_",
    "_46850_",
    "_46851_",
    "_46852_",
    "_46853_",
    "_46854_",
    "_46855_",
    "_46856_",
    "_46857_",
    "_46858_",
    "_46859_",
    "_46860_",
    "_46861_",
    "_46863_",
    "_46866_",
    "_46867_",
    "_46868_",
    "_46869_",
    "_46870_",
    "_46871_",
    "_46872_",
    "_46873_",
    "_46874_",
    "_46875_",
    "_46876_",
    "_46877_",
    "_46878_",
    "_46879_",
    "_46880_",
    "_46881_",
    "_46882_",
    "_46883_",
    "_46884_",
    "_46885_",
    "_46886_",
    "_46887_",
    "_46888_",
    "_46889_",
    "_46892_",
    "_46893_",
    "_46894_",
    "_46895_",
    "_46896_",
    "_46897_",
    "_46898_",
    "_46900_",
    "_46902_",
    "_46903_",
    "_46904_",
    "_46905_",
    "_46906_",
    "_46907_",
    "_46908_",
    "_46909_",
    "_46910_",
    "_46911_",
    "_46912_",
    "_46913_",
    "_46914_",
    "_46915_",
    "_46916_",
    "_46917_",
    "_46918_",
    "_46919_",
    "_46920_",
    "_46921_",
    "_46924_",
    "_46925_",
    "_46926_",
    "_46927_",
    "_46928_",
    "_46929_",
    "_46930_",
    "_46932_",
    "_46933_",
    "_46934_",
    "_46935_",
    "_46936_",
    "_46937_",
    "_46938_",
    "_46939_",
    "_46940_",
    "_46941_",
    "_46942_",
    "_46943_",
    "_46944_",
    "_46945_",
    "_46946_",
    "_46947_",
    "_46948_",
    "_46949_",
    "_46950_",
    "_46951_",
    "_46954_",
    "_46955_",
    "_46959_",
    "_46960_",
    "_46961_",
    "_46962_",
    "_46963_",
    "_46964_",
    "_46965_",
    "_46966_",
    "_46967_",
    "_46968_",
    "_46969_",
    "_46970_",
    "_46971_",
    "_46972_",
    "_46973_",
    "_46974_",
    "_46975_",
    "_46976_",
    "_46977_",
    "_46978_",
    "_46979_",
    "_46980_",
    "_46981_",
    "_46982_",
    "_46983_",
    "_46984_",
    "_46985_",
    "_46986_",
    "_46987_",
    "_46988_",
    "_46990_",
    "_46994_",
    "_46995_",
    "_46996_",
    "_46997_",
    "_46998_",
    "_46999_",
    "_47000_",
    "_47001_",
    "_47002_",
    "_47003_",
    "_47004_",
    "_47005_",
    "_47006_",
    "_47007_",
    "_47008_",
    "_47009_",
    "_47010_",
    "_47011_",
    "_47012_",
    "_47013_",
    "_47016_",
    "_47017_",
    "_47019_",
    "_47022_",
    "_47024_",
    "_47025_",
    "_47026_",
    "_47027_",
    "_47028_",
    "_47029_",
    "_47030_",
    "_47031_",
    "_47032_",
    "_47033_",
    "_47034_",
    "_47035_",
    "_47036_",
    "_47037_",
    "_47038_",
    "_47039_",
    "_47040_",
    "_47041_",
    "_47042_",
    "_47043_",
    "_47044_",
    "_47045_",
    "_47046_",
    "_47047_",
    "_47048_",
    "_47049_",
    "_47050_",
    "_47051_",
    "_47052_",
    "_47053_",
    "_47054_",
    "_47055_",
    "_47056_",
    "_47057_",
    "_47058_",
    "_47059_",
    "_47060_",
    "_47061_",
    "_47062_",
    "_47063_",
    "_47065_",
    "_47066_",
    "_47067_",
    "_47068_",
    "_47069_",
    "_47070_",
    "_47071_",
    "_47072_",
    "_47073_",
    "_47074_",
    "_47075_",
    "_47076_",
    "_47077_",
    "_47078_",
    "_47079_",
    "_47080_",
    "_47081_",
    "_47082_",
    "_47083_",
    "_47084_",
    "_47085_",
    "_47086_",
    "_47087_",
    "_47088_",
    "_47089_",
    "_47090_",
    "_47091_",
    "_47092_",
    "_47093_",
    "_47094_",
    "_47095_",
    "_47096_",
    "_47130_",
    "_47131_",
    "_47132_",
    "_47133_",
    "_47134_",
    "_47648_",
    "_47649_",
    "_47652_",
    "_47653_",
    "_57159_",
    "_57160_",
    "_57161_",
    "_57162_",
    "rebuffer177",
    "rebuffer178",
    "rebuffer189",
    "rebuffer1911",
    "rebuffer1925",
    "rebuffer1926",
    "rebuffer207",
    "rebuffer208",
    "rebuffer2225",
    "rebuffer2226",
    "rebuffer2228",
    "rebuffer2244",
    "rebuffer2868",
    "rebuffer3212",
    "rebuffer3275",
    "rebuffer3276",
    "rebuffer3277",
    "rebuffer3284",
    "rebuffer3287",
    "rebuffer3288",
    "rebuffer3289",
    "rebuffer3291",
    "rebuffer3292",
    "rebuffer3293",
    "rebuffer3300",
    "rebuffer447",
    "rebuffer96",
    "remap5228",
    "remap5755",
    "remap6039",
    "remap6040",
    "remap6100",
    "remap6111",
]
reason = "28 flops of the error log are new sinks of the clock tree, and 380 cells of the old read multiplexer drive nothing after the patch and are removed"
