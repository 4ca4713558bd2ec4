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
  "_40105_", "_40107_", "_40151_", "_40152_", "_40244_", "_40245_", "_40246_", "_40252_",
  "_40253_", "_40254_", "_40255_", "_40256_", "_40257_", "_40258_", "_40259_", "_40260_",
  "_40261_", "_40262_", "_40263_", "_40264_", "_40265_", "_40266_", "_40267_", "_40268_",
  "_40269_", "_40270_", "_40271_", "_40272_", "_40273_", "_40274_", "_40275_", "_40276_",
  "_40277_", "_40278_", "_40279_", "_40280_", "_40281_", "_40282_", "_40283_", "_40284_",
  "_40285_", "_40286_", "_40287_", "_40288_", "_40289_", "_40290_", "_40291_", "_40292_",
  "_40293_", "_40294_", "_40295_", "_40296_", "_40297_", "_40298_", "_40299_", "_40300_",
  "_40301_", "_40302_", "_40303_", "_40304_", "_40305_", "_40306_", "_40307_", "_40308_",
  "_40309_", "_40310_", "_40311_", "_40312_", "_40313_", "_40314_", "_40315_", "_40316_",
  "_40317_", "_40318_", "_40319_", "_40320_", "_40321_", "_40322_", "_40323_", "_40324_",
  "_40325_", "_40326_", "_40327_", "_40328_", "_40329_", "_40330_", "_40331_", "_40332_",
  "_40333_", "_40334_", "_40335_", "_40336_", "_40337_", "_40338_", "_40339_", "_40340_",
  "_40341_", "_40342_", "_40343_", "_40344_", "_40345_", "_40346_", "_40347_", "_40348_",
  "_40349_", "_40350_", "_40353_", "_40354_", "_40355_", "_40356_", "_40357_", "_40358_",
  "_40359_", "_40360_", "_40367_", "_40368_", "_40413_", "_40414_", "_40416_", "_40417_",
  "_40418_", "_40419_", "_40420_", "_40421_", "_40422_", "_40423_", "_40424_", "_40425_",
  "_40426_", "_40427_", "_40428_", "_40429_", "_40430_", "_40431_", "_40432_", "_40433_",
  "_40434_", "_40435_", "_40436_", "_40437_", "_40438_", "_40439_", "_40440_", "_40441_",
  "_40442_", "_40443_", "_40444_", "_40445_", "_40446_", "_40447_", "_40448_", "_40449_",
  "_40450_", "_40451_", "_40452_", "_40453_", "_40454_", "_40455_", "_40456_", "_40457_",
  "_40458_", "_40459_", "_40460_", "_40461_", "_40462_", "_40463_", "_40464_", "_40465_",
  "_40466_", "_40467_", "_40468_", "_40469_", "_40470_", "_40471_", "_40472_", "_40473_",
  "_40474_", "_40475_", "_40476_", "_40477_", "_40478_", "_40479_", "_40480_", "_40481_",
  "_40482_", "_40483_", "_40484_", "_40485_", "_40486_", "_40487_", "_40488_", "_40489_",
  "_40490_", "_40491_", "_40492_", "_40493_", "_40494_", "_40495_", "_40496_", "_40497_",
  "_40498_", "_40499_", "_40500_", "_40502_", "_40503_", "_40504_", "_40505_", "_40506_",
  "_40507_", "_40508_", "_40509_", "_40510_", "_40511_", "_40512_", "_40513_", "_40514_",
  "_40515_", "_40516_", "_40517_", "_40518_", "_40519_", "_40520_", "_40521_", "_40522_",
  "_40523_", "_40524_", "_40525_", "_40526_", "_40527_", "_40528_", "_40529_", "_40530_",
  "_40534_", "_40535_", "_40536_", "_40537_", "_40540_", "_40541_", "_40542_", "_40543_",
  "_40544_", "_40545_", "_40546_", "_40547_", "_40548_", "_40549_", "_40550_", "_40551_",
  "_40552_", "_40553_", "_40554_", "_40555_", "_40556_", "_40557_", "_40558_", "_40559_",
  "_40560_", "_40561_", "_40562_", "_40563_", "_40564_", "_40565_", "_40566_", "_40567_",
  "_40568_", "_40569_", "_40570_", "_40571_", "_40572_", "_40573_", "_40574_", "_40575_",
  "_40576_", "_40577_", "_40578_", "_40579_", "_40580_", "_40581_", "_40582_", "_40583_",
  "_40584_", "_40585_", "_40586_", "_40587_", "_40588_", "_40589_", "_40590_", "_40591_",
  "_40592_", "_40593_", "_40594_", "_40595_", "_40596_", "_40597_", "_40598_", "_40599_",
  "_40600_", "_40601_", "_40602_", "_40603_", "_40604_", "_40605_", "_40606_", "_40607_",
  "_40608_", "_40609_", "_40610_", "_40611_", "_40612_", "_40613_", "_40614_", "_40615_",
  "_40616_", "_40617_", "_40618_", "_40619_", "_40620_", "_40621_", "_40622_", "_40623_",
  "_40624_", "_40626_", "_40627_", "_40628_", "_40629_", "_40630_", "_40631_", "_40632_",
  "_40633_", "_40634_", "_40635_", "_40636_", "_40637_", "_40638_", "_40639_", "_40640_",
  "_40641_", "_40642_", "_40643_", "_40644_", "_40645_", "_40646_", "_40647_", "_40648_",
  "_40649_", "_44532_", "_44533_", "_44534_", "_44535_", "_44536_", "_44537_", "_44538_",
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
  "_44667_", "_44668_", "_44669_", "_44670_", "_44671_", "_44673_", "_44674_", "_44675_",
  "_44676_", "_44677_", "_44678_", "_44679_", "_44680_", "_44681_", "_44682_", "_44683_",
  "_45568_", "_45569_", "_45570_", "_45571_", "_45572_", "_45573_", "_45574_", "_45575_",
  "_45576_", "_45577_", "_45578_", "_45579_", "_45580_", "_45581_", "_45582_", "_45583_",
  "_45584_", "_45585_", "_45586_", "_45587_", "_45588_", "_45589_", "_45591_", "_45592_",
  "_45593_", "_45594_", "_45595_", "_45596_", "_45597_", "_45598_", "_45599_", "_45600_",
  "_45601_", "_45602_", "_45603_", "_45604_", "_45605_", "_45606_", "_45607_", "_45608_",
  "_45609_", "_45610_", "_45611_", "_45612_", "_45613_", "_45614_", "_45615_", "_45616_",
  "_45617_", "_45618_", "_45619_", "_45620_", "_45621_", "_45622_", "_45623_", "_45624_",
  "_45625_", "_45626_", "_45627_", "_45628_", "_45629_", "_45630_", "_45631_", "_45632_",
  "_45633_", "_45634_", "_45635_", "_45636_", "_45637_", "_45638_", "_45640_", "_45641_",
  "_45642_", "_45643_", "_45644_", "_45645_", "_45646_", "_45647_", "_45648_", "_45649_",
  "_45650_", "_45651_", "_45652_", "_45653_", "_45654_", "_45655_", "_45656_", "_45657_",
  "_45658_", "_45659_", "_45660_", "_45661_", "_45662_", "_45663_", "_45664_", "_45665_",
  "_45666_", "_45667_", "_45668_", "_45669_", "_45670_", "_45671_", "_45672_", "_45673_",
  "_45674_", "_45675_", "_45676_", "_45677_", "_45678_", "_45679_", "_45680_", "_45681_",
  "_45682_", "_45683_", "_45684_", "_45685_", "_45686_", "_45687_", "_45688_", "_45689_",
  "_45690_", "_45691_", "_45692_", "_45693_", "_45694_", "_45695_", "_45696_", "_45697_",
  "_45698_", "_45699_", "_45700_", "_45701_", "_45702_", "_45703_", "_45704_", "_45705_",
  "_45706_", "_45707_", "_45708_", "_45709_", "_45710_", "_45711_", "_45712_", "_45713_",
  "_45714_", "_45715_", "_45716_", "_45717_", "_45718_", "_45719_", "_45720_", "_45721_",
  "_45722_", "_45723_", "_45724_", "_45725_", "_45726_", "_45727_", "_45728_", "_45729_",
  "_45730_", "_45731_", "_45732_", "_45733_", "_45734_", "_45735_", "_45736_", "_45737_",
  "_45738_", "_45739_", "_45740_", "_45741_", "_45742_", "_45743_", "_45744_", "_45745_",
  "_45746_", "_45747_", "_45748_", "_45749_", "_45750_", "_45751_", "_45752_", "_45753_",
  "_45754_", "_45755_", "_45756_", "_45757_", "_45758_", "_45759_", "_45760_", "_45761_",
  "_45762_", "_45763_", "_45764_", "_45765_", "_45766_", "_45767_", "_45768_", "_45769_",
  "_45770_", "_45771_", "_45772_", "_45773_", "_45774_", "_45775_", "_45776_", "_45777_",
  "_45778_", "_45779_", "_45780_", "_45781_", "_45782_", "_45783_", "_45784_", "_45785_",
  "_45786_", "_45787_", "_45788_", "_45789_", "_45790_", "_45791_", "_45792_", "_45793_",
  "_45794_", "_45795_", "_45796_", "_45797_", "_45798_", "_45799_", "_45800_", "_45801_",
  "_45802_", "_45803_", "_45804_", "_45805_", "_45806_", "_45807_", "_45808_", "_45809_",
  "_45810_", "_45811_", "_45812_", "_45813_", "_45814_", "_45815_", "_45816_", "_45817_",
  "_45818_", "_45819_", "_45820_", "_45821_", "_45822_", "_45823_", "_45824_", "_45825_",
  "_45826_", "_45827_", "_45829_", "_45830_", "_45831_", "_45832_", "_45833_", "_45834_",
  "_45835_", "_45836_", "_45837_", "_45838_", "_45839_", "_45840_", "_45841_", "_45842_",
  "_45843_", "_45844_", "_45845_", "_45846_", "_45847_", "_45848_", "_45849_", "_45850_",
  "_45851_", "_45852_", "_45853_", "_45854_", "_45855_", "_45856_", "_45857_", "_45858_",
  "_45859_", "_45860_", "_45861_", "_45862_", "_45863_", "_45864_", "_45865_", "_45866_",
  "_45867_", "_45868_", "_45869_", "_45870_", "_45871_", "_45872_", "fanout14855", "fanout14860",
  "fanout14933", "fanout15217", "fanout15444", "fanout15446", "fanout15447", "fanout15448", "fanout15449", "fanout15450",
  "fanout15451", "fanout15452", "fanout15458", "fanout15684", "fanout15749", "fanout15750", "fanout16429", "fanout16431",
  "fanout16432", "fanout16433", "fanout16866", "fanout16987", "fanout16988", "hold21251", "hold22977",
]
reason = "the ECO removes the replaced logic's cells, which the patch stage lists; no start cell moves"

# Targets of the ECO, from the estimate made before its run
# The comparison of the two netlists (cone_diff.py) gives 4,756 gates and
# 239 flops to add, and the flops need about 30 clock leaf buffers. The
# repair rounds add buffers on top: trial A's added 322, and cells_added
# allows about 600. The patch stage lists 5,681 nets whose pins change, new
# nets included, before any routing; the repair rounds route more, so
# nets_rerouted allows 7,000. No release 1.1 cell moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5650

[[goal]]
figure = "nets_rerouted"
max = 7000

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
