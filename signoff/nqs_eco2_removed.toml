# Written by scripts/eco_patch.py (make eco2-removed): the gates that the ECO
# removes because the patch leaves them without loads
[frozen]
except = [
  "_067046_",
  "_067065_",
  "_067066_",
  "_067067_",
  "_067068_",
  "_067069_",
  "_078499_",
  "_078500_",
  "_078502_",
  "_078503_",
  "_078504_",
  "_084762_",
  "_084763_",
  "_084781_",
  "_084786_",
  "_084788_",
  "_084790_",
  "_084792_",
  "_084794_",
  "_084796_",
  "_084798_",
  "_084800_",
  "_084801_",
  "_084825_",
  "_084826_",
  "_084844_",
  "_084849_",
  "_084851_",
  "_084853_",
  "_084855_",
  "_084857_",
  "_084859_",
  "_084861_",
  "_084863_",
  "_084864_",
  "_084865_",
  "_084884_",
  "_084888_",
  "_084890_",
  "_084892_",
  "_084894_",
  "_084896_",
  "_084898_",
  "_084900_",
  "_084902_",
  "_084903_",
  "_084904_",
  "_084905_",
  "_084923_",
  "_084927_",
  "_084929_",
  "_084931_",
  "_084933_",
  "_084935_",
  "_084937_",
  "_084939_",
  "_084941_",
  "_084942_",
  "_084943_",
  "_084944_",
  "_084962_",
  "_084966_",
  "_084968_",
  "_084970_",
  "_084972_",
  "_084974_",
  "_084976_",
  "_084978_",
  "_084980_",
  "_084981_",
  "_084982_",
  "_084983_",
  "_085001_",
  "_085003_",
  "_085009_",
  "_085010_",
  "_085011_",
  "_085012_",
  "_085014_",
  "_085016_",
  "_085018_",
  "_085020_",
  "_085022_",
  "_085024_",
  "_085026_",
  "_085028_",
  "_085029_",
  "_085030_",
  "_085031_",
  "_085049_",
  "_085053_",
  "_085055_",
  "_085057_",
  "_085059_",
  "_085061_",
  "_085063_",
  "_085065_",
  "_085067_",
  "_085068_",
  "_085069_",
  "_085070_",
  "_085088_",
  "_085092_",
  "_085094_",
  "_085096_",
  "_085098_",
  "_085100_",
  "_085102_",
  "_085104_",
  "_085106_",
  "_085107_",
  "_085108_",
  "_085109_",
  "_085127_",
  "_085131_",
  "_085133_",
  "_085135_",
  "_085137_",
  "_085139_",
  "_085141_",
  "_085143_",
  "_085145_",
  "_085146_",
  "_085147_",
  "_085148_",
  "_085166_",
  "_085170_",
  "_085172_",
  "_085174_",
  "_085176_",
  "_085178_",
  "_085180_",
  "_085182_",
  "_085184_",
  "_085185_",
  "_085186_",
  "_085187_",
  "_085205_",
  "_085215_",
  "_085216_",
  "_085218_",
  "_085220_",
  "_085222_",
  "_085224_",
  "_085226_",
  "_085228_",
  "_085230_",
  "_085232_",
  "_085233_",
  "_085234_",
  "_085249_",
  "_085259_",
  "_085260_",
  "_085261_",
  "_085262_",
  "_085264_",
  "_085266_",
  "_085268_",
  "_085270_",
  "_085272_",
  "_085274_",
  "_085276_",
  "_085278_",
  "_085279_",
  "_085280_",
  "_085281_",
  "_085299_",
  "_085304_",
  "_085306_",
  "_085308_",
  "_085310_",
  "_085312_",
  "_085314_",
  "_085316_",
  "_085318_",
  "_085319_",
  "_085320_",
  "_085338_",
  "_085343_",
  "_085345_",
  "_085347_",
  "_085349_",
  "_085351_",
  "_085353_",
  "_085355_",
  "_085357_",
  "_085358_",
  "_085359_",
  "_085360_",
  "_085378_",
  "_085382_",
  "_085384_",
  "_085386_",
  "_085388_",
  "_085390_",
  "_085392_",
  "_085394_",
  "_085396_",
  "_085397_",
  "_085412_",
  "_085415_",
  "_085417_",
  "_085419_",
  "_085421_",
  "_085423_",
  "_085425_",
  "_085427_",
  "_085429_",
  "_085430_",
  "_085477_",
  "_085536_",
  "_086585_",
  "_086595_",
  "_086596_",
  "_086597_",
  "_086598_",
  "_086607_",
  "_086608_",
  "_086609_",
  "_086610_",
  "_086611_",
  "_086617_",
  "_086618_",
  "_086619_",
  "_086620_",
  "_086621_",
  "_086630_",
  "_086631_",
  "_086632_",
  "_086633_",
  "_086634_",
  "_086643_",
  "_086644_",
  "_086645_",
  "_086646_",
  "_086647_",
  "_086656_",
  "_086657_",
  "_086658_",
  "_086667_",
  "_086668_",
  "_086669_",
  "_086670_",
  "_086679_",
  "_086680_",
  "_086681_",
  "_086682_",
  "_086683_",
  "_086684_",
  "_086685_",
  "_086694_",
  "_086695_",
  "_086696_",
  "_086697_",
  "_086698_",
  "_086704_",
  "_086705_",
  "_086706_",
  "_086707_",
  "_086713_",
  "_086714_",
  "_086715_",
  "_086716_",
  "_086717_",
  "_086718_",
  "rebuffer3210",
  "rebuffer3658",
  "rebuffer3979",
  "rebuffer7313",
  "rebuffer7314",
  "rebuffer7478",
  "rebuffer7479",
  "rebuffer7480",
  "rebuffer7481",
]
