# Release 1.2: the drift recovery ECO on release 1.1's routed database
# The chip's limits apply unchanged. The design is the patched copy that
# make eco-source writes to build/eco, and files.synth is that copy
# synthesized as release 1.1 was, so that equiv compares the ECO database
# with the patched RTL.
include = "signoff/noumea.limits.toml"
design = "build/eco/design.json"
patience = 6

[files]
synth = "build/noumea_eco/synth.v"
odb = "build/noumea_eco/final.odb"
gds = "build/noumea_eco/final.gds"

# The ECO keeps release 1.1's ports, pin shapes and order, outline and
# every placed cell. The cells that it removes are the gates, buffers and
# diodes of the logic that the patched RTL replaces, and one buffer on the
# scan path that a stitched run replaces, which the patch stage lists in
# build/noumea_eco/patch_removed.txt. The except list below is written from
# that file by make eco-frozen-except (flow/noumea_eco/frozen_except.py),
# and make eco-check-frozen-except fails where the two differ.
[frozen]
start = "build/noumea/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_24555_", "_24578_", "_25185_", "_25194_", "_25202_", "_25213_", "_25214_", "_25218_",
  "_25220_", "_25221_", "_25224_", "_25225_", "_25226_", "_25228_", "_25229_", "_25231_",
  "_25232_", "_26021_", "_26022_", "_26023_", "_26024_", "_26028_", "_26029_", "_26030_",
  "_26031_", "_26032_", "_26033_", "_26034_", "_26061_", "_26062_", "_26063_", "_27895_",
  "_27937_", "_27939_", "_27940_", "_27941_", "_27942_", "_28425_", "_37997_", "_37998_",
  "_37999_", "_38000_", "_38001_", "_38002_", "_38003_", "_38004_", "_38005_", "_38006_",
  "_38007_", "_38008_", "_38009_", "_38010_", "_38011_", "_38012_", "_38013_", "_38014_",
  "_38015_", "_38016_", "_38017_", "_38018_", "_38019_", "_38020_", "_38021_", "_38022_",
  "_38023_", "_38024_", "_38025_", "_38026_", "_38027_", "_38028_", "_38029_", "_38030_",
  "_38031_", "_38032_", "_38033_", "_38034_", "_38035_", "_38036_", "_38067_", "_38068_",
  "_38070_", "_38072_", "_38075_", "_38077_", "_38079_", "_38081_", "_38082_", "_38084_",
  "_38085_", "_38086_", "_38087_", "_38088_", "_38089_", "_38091_", "_38092_", "_38093_",
  "_38094_", "_38095_", "_38097_", "_38098_", "_38099_", "_38100_", "_38101_", "_38103_",
  "_38104_", "_38107_", "_38108_", "_38109_", "_38110_", "_38111_", "_38113_", "_38114_",
  "_38115_", "_38116_", "_38117_", "_38119_", "_38120_", "_38121_", "_38122_", "_38123_",
  "_38124_", "_38125_", "_38126_", "_38127_", "_38128_", "_38129_", "_38130_", "_38131_",
  "_38132_", "_38134_", "_38135_", "_38136_", "_38137_", "_38138_", "_38139_", "_38140_",
  "_38141_", "_38142_", "_38143_", "_38144_", "_38145_", "_38146_", "_38147_", "_38148_",
  "_38149_", "_38150_", "_38152_", "_38153_", "_38154_", "_38155_", "_38156_", "_38157_",
  "_38158_", "_38159_", "_38160_", "_38161_", "_38162_", "_38163_", "_38164_", "_38165_",
  "_38166_", "_38167_", "_38168_", "_38169_", "_38170_", "_38171_", "_38172_", "_38173_",
  "_38174_", "_38175_", "_38176_", "_38177_", "_38178_", "_38179_", "_38180_", "_38181_",
  "_38182_", "_38183_", "_38184_", "_38185_", "_38186_", "_38187_", "_38188_", "_38189_",
  "_38190_", "_38191_", "_38192_", "_38193_", "_38194_", "_38195_", "_38196_", "_38197_",
  "_38198_", "_38199_", "_38200_", "_38201_", "_38202_", "_38203_", "_38204_", "_38205_",
  "_38206_", "_38207_", "_38208_", "_39502_", "_39503_", "_39504_", "_39505_", "_39510_",
  "_39512_", "_39514_", "_39515_", "_39516_", "_39517_", "_39518_", "_39519_", "_39520_",
  "_39526_", "_39527_", "_39528_", "_39671_", "_39672_", "_39673_", "_39674_", "_39675_",
  "_39676_", "_39677_", "_39678_", "_39679_", "_39681_", "_39682_", "_39683_", "_39684_",
  "_39685_", "_39686_", "_39687_", "_39688_", "_39689_", "_39690_", "_39691_", "_39692_",
  "_39693_", "_39694_", "_39695_", "_40105_", "_40106_", "_40107_", "_40108_", "_40109_",
  "_40110_", "_40111_", "_40112_", "_40113_", "_40114_", "_40115_", "_40116_", "_40117_",
  "_40118_", "_40119_", "_40120_", "_40121_", "_40122_", "_40123_", "_40124_", "_40125_",
  "_40126_", "_40127_", "_40128_", "_40129_", "_40130_", "_40131_", "_40132_", "_40133_",
  "_40134_", "_40135_", "_40136_", "_40137_", "_40138_", "_40139_", "_40140_", "_40141_",
  "_40142_", "_40143_", "_40144_", "_40145_", "_40146_", "_40147_", "_40148_", "_40149_",
  "_40150_", "_40151_", "_40152_", "_40154_", "_40155_", "_40156_", "_40157_", "_40158_",
  "_40159_", "_40160_", "_40161_", "_40162_", "_40163_", "_40164_", "_40165_", "_40166_",
  "_40167_", "_40168_", "_40169_", "_40170_", "_40171_", "_40172_", "_40173_", "_40174_",
  "_40175_", "_40176_", "_40177_", "_40178_", "_40179_", "_40180_", "_40181_", "_40182_",
  "_40183_", "_40184_", "_40185_", "_40186_", "_40187_", "_40189_", "_40190_", "_40191_",
  "_40192_", "_40193_", "_40196_", "_40197_", "_40199_", "_40200_", "_40201_", "_40202_",
  "_40203_", "_40204_", "_40205_", "_40206_", "_40207_", "_40208_", "_40209_", "_40210_",
  "_40211_", "_40212_", "_40213_", "_40214_", "_40215_", "_40216_", "_40217_", "_40218_",
  "_40219_", "_40220_", "_40221_", "_40222_", "_40223_", "_40224_", "_40225_", "_40226_",
  "_40227_", "_40228_", "_40229_", "_40230_", "_40231_", "_40232_", "_40233_", "_40234_",
  "_40235_", "_40236_", "_40237_", "_40238_", "_40239_", "_40240_", "_40241_", "_40242_",
  "_40243_", "_40244_", "_40245_", "_40246_", "_40247_", "_40248_", "_40249_", "_40250_",
  "_40251_", "_40252_", "_40253_", "_40254_", "_40255_", "_40256_", "_40257_", "_40258_",
  "_40259_", "_40260_", "_40261_", "_40262_", "_40263_", "_40264_", "_40265_", "_40266_",
  "_40267_", "_40268_", "_40269_", "_40270_", "_40271_", "_40272_", "_40273_", "_40274_",
  "_40275_", "_40276_", "_40277_", "_40278_", "_40279_", "_40280_", "_40281_", "_40282_",
  "_40283_", "_40284_", "_40285_", "_40286_", "_40287_", "_40288_", "_40289_", "_40290_",
  "_40291_", "_40292_", "_40293_", "_40294_", "_40295_", "_40296_", "_40297_", "_40298_",
  "_40299_", "_40300_", "_40301_", "_40302_", "_40303_", "_40304_", "_40305_", "_40306_",
  "_40307_", "_40308_", "_40309_", "_40310_", "_40311_", "_40312_", "_40313_", "_40314_",
  "_40315_", "_40316_", "_40317_", "_40318_", "_40319_", "_40320_", "_40321_", "_40322_",
  "_40323_", "_40324_", "_40325_", "_40326_", "_40327_", "_40328_", "_40329_", "_40330_",
  "_40331_", "_40332_", "_40333_", "_40334_", "_40335_", "_40336_", "_40337_", "_40338_",
  "_40339_", "_40340_", "_40341_", "_40342_", "_40343_", "_40344_", "_40345_", "_40346_",
  "_40347_", "_40348_", "_40349_", "_40350_", "_40351_", "_40352_", "_40353_", "_40354_",
  "_40355_", "_40356_", "_40357_", "_40358_", "_40359_", "_40360_", "_40361_", "_40362_",
  "_40363_", "_40364_", "_40365_", "_40366_", "_40367_", "_40368_", "_40413_", "_40414_",
  "_40416_", "_40417_", "_40418_", "_40419_", "_40420_", "_40421_", "_40422_", "_40423_",
  "_40424_", "_40425_", "_40426_", "_40427_", "_40428_", "_40429_", "_40430_", "_40431_",
  "_40432_", "_40433_", "_40434_", "_40435_", "_40436_", "_40437_", "_40438_", "_40439_",
  "_40440_", "_40441_", "_40442_", "_40443_", "_40444_", "_40445_", "_40446_", "_40447_",
  "_40448_", "_40449_", "_40450_", "_40451_", "_40452_", "_40453_", "_40454_", "_40455_",
  "_40456_", "_40457_", "_40458_", "_40459_", "_40460_", "_40461_", "_40462_", "_40463_",
  "_40464_", "_40465_", "_40466_", "_40467_", "_40468_", "_40469_", "_40470_", "_40471_",
  "_40472_", "_40473_", "_40474_", "_40475_", "_40476_", "_40477_", "_40478_", "_40479_",
  "_40480_", "_40481_", "_40482_", "_40483_", "_40484_", "_40485_", "_40486_", "_40487_",
  "_40488_", "_40489_", "_40490_", "_40491_", "_40492_", "_40493_", "_40494_", "_40495_",
  "_40496_", "_40497_", "_40498_", "_40499_", "_40500_", "_40502_", "_40503_", "_40504_",
  "_40505_", "_40506_", "_40507_", "_40508_", "_40509_", "_40510_", "_40511_", "_40512_",
  "_40513_", "_40514_", "_40515_", "_40516_", "_40517_", "_40518_", "_40519_", "_40520_",
  "_40521_", "_40522_", "_40523_", "_40524_", "_40525_", "_40526_", "_40527_", "_40528_",
  "_40529_", "_40530_", "_40532_", "_40533_", "_40534_", "_40535_", "_40536_", "_40537_",
  "_40538_", "_40539_", "_40540_", "_40541_", "_40542_", "_40543_", "_40544_", "_40545_",
  "_40546_", "_40547_", "_40548_", "_40549_", "_40550_", "_40551_", "_40552_", "_40553_",
  "_40554_", "_40555_", "_40556_", "_40557_", "_40558_", "_40559_", "_40560_", "_40561_",
  "_40562_", "_40563_", "_40564_", "_40565_", "_40566_", "_40567_", "_40568_", "_40569_",
  "_40570_", "_40571_", "_40572_", "_40573_", "_40574_", "_40575_", "_40576_", "_40577_",
  "_40578_", "_40579_", "_40580_", "_40581_", "_40582_", "_40583_", "_40584_", "_40585_",
  "_40586_", "_40587_", "_40588_", "_40589_", "_40590_", "_40591_", "_40592_", "_40593_",
  "_40594_", "_40595_", "_40596_", "_40597_", "_40598_", "_40599_", "_40600_", "_40601_",
  "_40602_", "_40603_", "_40604_", "_40605_", "_40606_", "_40607_", "_40608_", "_40609_",
  "_40610_", "_40611_", "_40612_", "_40613_", "_40614_", "_40615_", "_40616_", "_40617_",
  "_40618_", "_40619_", "_40620_", "_40621_", "_40622_", "_40623_", "_40624_", "_40626_",
  "_40627_", "_40628_", "_40629_", "_40630_", "_40631_", "_40632_", "_40633_", "_40634_",
  "_40635_", "_40636_", "_40637_", "_40638_", "_40639_", "_40640_", "_40641_", "_40642_",
  "_40643_", "_40644_", "_40645_", "_40646_", "_40647_", "_40648_", "_40649_", "_40650_",
  "_40651_", "_40652_", "_40654_", "_40655_", "_40656_", "_40657_", "_40663_", "_40664_",
  "_40665_", "_40666_", "_40667_", "_40668_", "_40669_", "_40670_", "_40671_", "_40672_",
  "_40673_", "_40674_", "_40675_", "_40676_", "_40677_", "_40678_", "_40679_", "_40680_",
  "_40681_", "_40683_", "_40684_", "_40685_", "_40686_", "_40688_", "_40689_", "_40690_",
  "_40691_", "_40692_", "_40693_", "_40694_", "_40696_", "_40697_", "_40698_", "_40699_",
  "_40700_", "_40701_", "_40702_", "_40703_", "_40704_", "_40705_", "_40708_", "_40709_",
  "_40710_", "_40711_", "_40712_", "_40714_", "_40715_", "_40716_", "_40717_", "_40718_",
  "_40719_", "_40720_", "_40721_", "_40722_", "_40723_", "_40724_", "_40725_", "_40726_",
  "_40727_", "_40728_", "_40729_", "_40730_", "_40731_", "_40732_", "_40733_", "_43712_",
  "_43713_", "_43714_", "_43715_", "_43716_", "_43717_", "_43718_", "_43719_", "_43720_",
  "_43721_", "_43722_", "_43723_", "_43724_", "_43725_", "_43726_", "_43727_", "_43728_",
  "_43729_", "_43730_", "_43731_", "_43732_", "_43733_", "_43734_", "_44481_", "_44482_",
  "_44483_", "_44484_", "_44485_", "_44486_", "_44487_", "_44488_", "_44489_", "_44490_",
  "_44491_", "_44492_", "_44493_", "_44494_", "_44495_", "_44496_", "_44497_", "_44498_",
  "_44499_", "_44500_", "_44501_", "_44502_", "_44503_", "_44504_", "_44505_", "_44506_",
  "_44507_", "_44508_", "_44509_", "_44510_", "_44511_", "_44512_", "_44513_", "_44514_",
  "_44515_", "_44516_", "_44517_", "_44518_", "_44519_", "_44520_", "_44521_", "_44522_",
  "_44523_", "_44524_", "_44525_", "_44526_", "_44527_", "_44528_", "_44529_", "_44530_",
  "_44531_", "_44532_", "_44533_", "_44534_", "_44535_", "_44536_", "_44537_", "_44538_",
  "_44539_", "_44540_", "_44541_", "_44542_", "_44543_", "_44544_", "_44545_", "_44546_",
  "_44547_", "_44548_", "_44549_", "_44550_", "_44551_", "_44552_", "_44553_", "_44554_",
  "_44555_", "_44556_", "_44557_", "_44558_", "_44559_", "_44560_", "_44561_", "_44562_",
  "_44563_", "_44564_", "_44565_", "_44566_", "_44567_", "_44568_", "_44569_", "_44570_",
  "_44571_", "_44572_", "_44573_", "_44574_", "_44575_", "_44576_", "_44577_", "_44578_",
  "_44579_", "_44580_", "_44581_", "_44582_", "_44583_", "_44584_", "_44585_", "_44586_",
  "_44587_", "_44588_", "_44589_", "_44590_", "_44591_", "_44592_", "_44593_", "_44594_",
  "_44595_", "_44596_", "_44597_", "_44598_", "_44599_", "_44600_", "_44601_", "_44602_",
  "_44603_", "_44604_", "_44605_", "_44606_", "_44607_", "_44608_", "_44609_", "_44610_",
  "_44611_", "_44612_", "_44613_", "_44614_", "_44615_", "_44616_", "_44617_", "_44618_",
  "_44619_", "_44620_", "_44621_", "_44622_", "_44623_", "_44624_", "_44625_", "_44626_",
  "_44627_", "_44628_", "_44629_", "_44630_", "_44631_", "_44632_", "_44633_", "_44634_",
  "_44635_", "_44636_", "_44637_", "_44638_", "_44639_", "_44640_", "_44641_", "_44642_",
  "_44643_", "_44644_", "_44645_", "_44646_", "_44647_", "_44648_", "_44649_", "_44650_",
  "_44651_", "_44652_", "_44653_", "_44654_", "_44655_", "_44656_", "_44657_", "_44658_",
  "_44659_", "_44660_", "_44661_", "_44662_", "_44663_", "_44664_", "_44665_", "_44666_",
  "_44667_", "_44668_", "_44669_", "_44670_", "_44671_", "_44672_", "_44673_", "_44674_",
  "_44675_", "_44676_", "_44677_", "_44678_", "_44679_", "_44680_", "_44681_", "_44682_",
  "_44683_", "_44684_", "_44685_", "_45568_", "_45569_", "_45570_", "_45571_", "_45572_",
  "_45573_", "_45574_", "_45575_", "_45576_", "_45577_", "_45578_", "_45579_", "_45580_",
  "_45581_", "_45582_", "_45583_", "_45584_", "_45585_", "_45586_", "_45587_", "_45588_",
  "_45589_", "_45591_", "_45592_", "_45593_", "_45594_", "_45595_", "_45596_", "_45597_",
  "_45598_", "_45599_", "_45600_", "_45601_", "_45602_", "_45603_", "_45604_", "_45605_",
  "_45606_", "_45607_", "_45608_", "_45609_", "_45610_", "_45611_", "_45612_", "_45613_",
  "_45614_", "_45615_", "_45616_", "_45617_", "_45618_", "_45619_", "_45620_", "_45621_",
  "_45622_", "_45623_", "_45624_", "_45625_", "_45626_", "_45627_", "_45628_", "_45629_",
  "_45630_", "_45631_", "_45632_", "_45633_", "_45634_", "_45635_", "_45636_", "_45637_",
  "_45638_", "_45640_", "_45641_", "_45642_", "_45643_", "_45644_", "_45645_", "_45646_",
  "_45647_", "_45648_", "_45649_", "_45650_", "_45651_", "_45652_", "_45653_", "_45654_",
  "_45655_", "_45656_", "_45657_", "_45658_", "_45659_", "_45660_", "_45661_", "_45662_",
  "_45663_", "_45664_", "_45665_", "_45666_", "_45667_", "_45668_", "_45669_", "_45670_",
  "_45671_", "_45672_", "_45673_", "_45674_", "_45675_", "_45676_", "_45677_", "_45678_",
  "_45679_", "_45680_", "_45681_", "_45682_", "_45683_", "_45684_", "_45685_", "_45686_",
  "_45687_", "_45688_", "_45689_", "_45690_", "_45691_", "_45692_", "_45693_", "_45694_",
  "_45695_", "_45696_", "_45697_", "_45698_", "_45699_", "_45700_", "_45701_", "_45702_",
  "_45703_", "_45704_", "_45705_", "_45706_", "_45707_", "_45708_", "_45709_", "_45710_",
  "_45711_", "_45712_", "_45713_", "_45714_", "_45715_", "_45716_", "_45717_", "_45718_",
  "_45719_", "_45720_", "_45721_", "_45722_", "_45723_", "_45724_", "_45725_", "_45726_",
  "_45727_", "_45728_", "_45729_", "_45730_", "_45731_", "_45732_", "_45733_", "_45734_",
  "_45735_", "_45736_", "_45737_", "_45738_", "_45739_", "_45740_", "_45741_", "_45742_",
  "_45743_", "_45744_", "_45745_", "_45746_", "_45747_", "_45748_", "_45749_", "_45750_",
  "_45751_", "_45752_", "_45753_", "_45754_", "_45755_", "_45756_", "_45757_", "_45758_",
  "_45759_", "_45760_", "_45761_", "_45762_", "_45763_", "_45764_", "_45765_", "_45766_",
  "_45767_", "_45768_", "_45769_", "_45770_", "_45771_", "_45772_", "_45773_", "_45774_",
  "_45775_", "_45776_", "_45777_", "_45778_", "_45779_", "_45780_", "_45781_", "_45782_",
  "_45783_", "_45784_", "_45785_", "_45786_", "_45787_", "_45788_", "_45789_", "_45790_",
  "_45791_", "_45792_", "_45793_", "_45794_", "_45795_", "_45796_", "_45797_", "_45798_",
  "_45799_", "_45800_", "_45801_", "_45802_", "_45803_", "_45804_", "_45805_", "_45806_",
  "_45807_", "_45808_", "_45809_", "_45810_", "_45811_", "_45812_", "_45813_", "_45814_",
  "_45815_", "_45816_", "_45817_", "_45818_", "_45819_", "_45820_", "_45821_", "_45822_",
  "_45823_", "_45824_", "_45825_", "_45826_", "_45827_", "_45828_", "_45829_", "_45830_",
  "_45831_", "_45832_", "_45833_", "_45834_", "_45835_", "_45836_", "_45837_", "_45838_",
  "_45839_", "_45840_", "_45841_", "_45842_", "_45843_", "_45844_", "_45845_", "_45846_",
  "_45847_", "_45848_", "_45849_", "_45850_", "_45851_", "_45852_", "_45853_", "_45854_",
  "_45855_", "_45856_", "_45857_", "_45858_", "_45859_", "_45860_", "_45861_", "_45862_",
  "_45863_", "_45864_", "_45865_", "_45866_", "_45867_", "_45868_", "_45869_", "_45870_",
  "_45871_", "_45872_", "_45873_", "_45874_", "_45875_", "_45876_", "_45877_", "_45879_",
  "_45880_", "_45881_", "_45882_", "_45883_", "_45884_", "_45885_", "_45886_", "_45887_",
  "_45888_", "_45889_", "_45890_", "_45891_", "_45892_", "_45893_", "_45894_", "_45895_",
  "_45896_", "_45897_", "_45898_", "_45899_", "_45900_", "_45901_", "_45902_", "_45903_",
  "_45904_", "_45905_", "_45906_", "_45908_", "_45909_", "_45910_", "_45911_", "_45912_",
  "_45913_", "_45914_", "_45915_", "_45916_", "_45917_", "_45919_", "_45920_", "_45921_",
  "_45922_", "_45923_", "_45924_", "_45925_", "_45926_", "_45927_", "_45928_", "_45929_",
  "_45930_", "_45931_", "_45932_", "_45933_", "_45934_", "_45935_", "_45936_", "_45937_",
  "_45938_", "_45939_", "_45940_", "_45941_", "_45942_", "_45943_", "_45944_", "_45945_",
  "_45946_", "_45947_", "_45948_", "_45949_", "_45950_", "_45951_", "_45952_", "_45953_",
  "_45954_", "_45955_", "_45956_", "_45957_", "_45958_", "_45959_", "_45960_", "_45961_",
  "_45962_", "_45963_", "_45964_", "_45965_", "_45966_", "_45967_", "_45968_", "_45969_",
  "_45970_", "_45971_", "_45972_", "_45973_", "_45974_", "_45975_", "_45976_", "_45977_",
  "_45978_", "_45979_", "_45980_", "_45981_", "_45982_", "_45983_", "_45984_", "_45985_",
  "_45986_", "_45987_", "_45988_", "_45989_", "_45990_", "_45991_", "_45992_", "_45993_",
  "_45994_", "_45995_", "_45996_", "_45997_", "_45998_", "_45999_", "_46000_", "_46001_",
  "_48193_", "_48263_", "_48264_", "_48265_", "_48267_", "_48269_", "_48270_", "_48271_",
  "_48272_", "_48273_", "_48274_", "_48275_", "_48437_", "_48440_", "_48441_", "_48442_",
  "_48443_", "_48446_", "_48451_", "_48452_", "_48453_", "_48454_", "_48455_", "_48456_",
  "_48457_", "_48458_", "_48459_", "_48460_", "_48461_", "_48462_", "_48463_", "_48464_",
  "_48465_", "_48466_", "_48467_", "_48468_", "_48469_", "_48470_", "_48471_", "_48473_",
  "_48475_", "_48476_", "_48477_", "_48479_", "_48482_", "_48483_", "_48484_", "_48485_",
  "_48486_", "_48488_", "_48489_", "_48490_", "_48491_", "_48494_", "_48495_", "_48496_",
  "_48497_", "_48499_", "_48500_", "_48501_", "_48502_", "_48505_", "_48506_", "_48507_",
  "_48508_", "_48509_", "_48510_", "_48511_", "_48512_", "_48513_", "_48515_", "_48516_",
  "_48517_", "_48518_", "_48519_", "_48520_", "_48521_", "_48522_", "_48523_", "_48524_",
  "_48525_", "_48526_", "_48527_", "_48528_", "_48537_", "_48538_", "_48539_", "_48540_",
  "_48541_", "_48542_", "_48543_", "_48644_", "_48645_", "_48646_", "_48647_", "_48648_",
  "_48649_", "_48650_", "_48651_", "_48652_", "_48653_", "_48654_", "_48655_", "_48656_",
  "_48657_", "_48658_", "_48659_", "_48660_", "_48661_", "_48662_", "_48663_", "_48664_",
  "_48665_", "_48666_", "_48667_", "_48668_", "_48669_", "_48670_", "_48671_", "_48672_",
  "_48673_", "_48674_", "_48675_", "_48676_", "_48677_", "_48678_", "_48679_", "_48680_",
  "_48681_", "_48682_", "_48683_", "_48684_", "_48685_", "_48686_", "_48687_", "_48688_",
  "_48689_", "_48690_", "_48691_", "_48692_", "_48693_", "_48694_", "_48695_", "_48696_",
  "_48697_", "_48698_", "_48699_", "_48700_", "_48701_", "_48702_", "_48703_", "_48704_",
  "_48705_", "_48706_", "_48707_", "_48741_", "_48742_", "_48743_", "_48744_", "_48775_",
  "_48776_", "_48777_", "_48778_", "_48779_", "_48780_", "_48781_", "_48782_", "_48783_",
  "_48784_", "_48785_", "_48786_", "_48787_", "_48788_", "_48789_", "_48790_", "_48791_",
  "_48792_", "_48793_", "_48794_", "_48795_", "_48796_", "_48797_", "_48798_", "fanout14855",
  "fanout14860", "fanout14865", "fanout14866", "fanout14867", "fanout14913", "fanout14931", "fanout14933", "fanout15019",
  "fanout15020", "fanout15021", "fanout15022", "fanout15023", "fanout15027", "fanout15217", "fanout15444", "fanout15446",
  "fanout15447", "fanout15448", "fanout15449", "fanout15450", "fanout15451", "fanout15452", "fanout15458", "fanout15608",
  "fanout15641", "fanout15684", "fanout15685", "fanout15689", "fanout15690", "fanout15699", "fanout15711", "fanout15719",
  "fanout15720", "fanout15721", "fanout15731", "fanout15749", "fanout15750", "fanout15762", "fanout16429", "fanout16431",
  "fanout16432", "fanout16433", "fanout16503", "fanout16556", "fanout16866", "fanout16987", "fanout16988", "fanout16989",
  "fanout17074", "fanout17075", "hold21237", "hold22675", "wire19893", "wire19894", "wire19912", "wire19913",
  "wire19914", "wire19915", "wire19916", "wire19917",
]
reason = "the ECO removes the replaced logic's cells, which the patch stage lists; no start cell moves"

# Targets of the ECO, from the estimate made before its run
# The comparison of the two netlists (cone_diff.py) gives 4,756 gates and
# 239 flops to add, and the flops need about 30 clock leaf buffers. The
# repair rounds add buffers on top: trial A's added 322, and cells_added
# allows about 600. The patch stage lists, before any routing, 5,681 nets
# whose pins change, new nets included, and 3,155 nets of release 1.1 whose
# wires cross a new cell and are routed again with them; the repair rounds
# route more, so nets_rerouted allows 10,000. No release 1.1 cell moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5650

[[goal]]
figure = "nets_rerouted"
max = 10000

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/noumea.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/noumea.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noumea.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "model_bank"
lef = "build/model_bank/abstract/model_bank.lef"
gds = "build/model_bank/final.gds"
lib = { slow = "build/model_bank/abstract/model_bank_slow_1p08V_125C.lib", typical = "build/model_bank/abstract/model_bank_typ_1p20V_25C.lib", fast = "build/model_bank/abstract/model_bank_fast_1p32V_m40C.lib" }

# The drop is judged with every bank at its memory-test power, the SRAM's
# 14 mW and about 2 mW of the bank's logic, which is above its functional
# share, so the functional drop lies within the same figure. The core is fed
# from its eight supply pad pairs, at the point of the core ring facing each
# pad (TopMetal2 on the north and south sides, TopMetal1 on east and west).
# The points are written by make chip-ir-sources from the chip's DEF, and
# make chip-check-ir-sources fails where they and the layout disagree.
[power]
macro_mw.model_bank = 16.0
sources.VDD = [["TopMetal2", 2075.0, 347.44], ["TopMetal2", 3307.0, 347.44],
               ["TopMetal2", 535.0, 3519.5], ["TopMetal2", 3410.0, 3519.5],
               ["TopMetal1", 4008.92, 697.0], ["TopMetal1", 4008.92, 3237.0],
               ["TopMetal1", 347.08, 858.0], ["TopMetal1", 347.08, 3324.0]]
sources.VSS = [["TopMetal2", 2281.0, 361.44], ["TopMetal2", 3513.0, 361.44],
               ["TopMetal2", 946.0, 3505.5], ["TopMetal2", 3821.0, 3505.5],
               ["TopMetal1", 3994.92, 1430.0], ["TopMetal1", 3994.92, 3437.0],
               ["TopMetal1", 361.08, 1069.0], ["TopMetal1", 361.08, 3466.0]]

[[timing.macro_pin]]
name = ["u_pad_res_*.u_pad/pad", "u_pad_bist_*.u_pad/pad", "u_pad_alarm.u_pad/pad"]
reason = "the 10 pF board load is above the output pads' Liberty capacitance limit but inside their delay tables"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sensor.write_gray*", "u_core.u_sensor.read_gray*"]
reason = "Gray-coded pointers of the sensor FIFO between pix_clk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sensor.read_binary[5]", "u_core.u_sensor.write_binary[5]"]
reason = "top bits of the sensor FIFO pointers, which synthesis shares between the binary and Gray counts"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sensor.storage*"]
reason = "sensor FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.held_toggle"]
reason = "host packet toggle from host_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.held_packet*", "u_core.u_host.held_error"]
reason = "whole host packet held stable while its toggle crosses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clocks.command_hold*"]
modes = ["func", "bist"]
reason = "chip and command resets assert at once and release through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan every reset synchronizer is bypassed and rst_n drives the clears directly"

# The flow swaps every flop but the synchronizers' first stages and the
# falling-edge res_clk flop for a scan flop and stitches four chains by
# location. Each chain enters at a host_data
# pad and leaves through a test-mode mux ahead of a res_data pad.
[[inserted]]
hold = { scan_en = 0, "model_bank/scan_in" = 0 }
ports = ["host_data[0]", "host_data[1]", "host_data[2]", "host_data[3]", "res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]"]
stage = "layout"
reason = "scan chains are stitched after placement, with the banks' own chains as segments and test_mode selecting each chain's tail at its result pad; a bank's scan_in, tied low in the RTL, is read only while its scan_enable is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
