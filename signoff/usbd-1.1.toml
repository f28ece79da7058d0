include = "signoff/usbd.limits.toml"
name = "usbd-1.1"
design = "eco/design.json"

[vars]
build = "build/usbd-1.1"
start = "build/usbd"

[files]
synth = "$build/synth.v"
def = "$build/6_eco.def"
gds = "$build/6_eco.gds"

# The ECO keeps the 1.0 layout's ports, pins and outline and the place of
# every cell that it leaves alone.
[frozen]
start = "$start/5_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = """the patch removes the 156 registers of the IN queue that release 1.1 drops (entry_bytes, entry_index and \
sticky_cut of u_trb.u_in_queue), and the 1,324 gates and buffers, 57 of 1.0's hold buffers and 49 of its repair buffers \
among them, that drove only those registers or the cones that 1.1 replaces; no other cell of 1.0 moves or goes"""
except = [
  # the registers of the IN queue that release 1.1 no longer has
  "u_trb.u_in_queue.entry_bytes[0][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][12]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][13]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][14]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][15]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][16]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][17]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][18]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][19]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][1]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][20]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][21]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][22]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][23]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[0][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[0][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][12]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][13]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][14]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][15]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][16]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][17]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][18]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][19]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][1]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][20]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][21]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][22]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][23]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[1][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[1][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][12]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][13]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][14]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][15]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][16]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][17]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][18]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][19]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][1]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][20]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][21]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][22]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][23]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[2][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[2][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][12]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][13]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][14]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][15]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][16]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][17]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][18]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][19]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][1]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][20]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][21]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][22]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][23]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_bytes[3][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_bytes[3][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[0][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[0][1]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[0][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[0][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[0][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[1][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[1][1]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[1][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[1][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[1][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[2][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[2][1]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[2][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[2][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[2][9]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[3][0]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][10]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][11]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[3][1]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][2]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][3]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[3][4]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][5]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][6]$_DFFE_PP_",
  "u_trb.u_in_queue.entry_index[3][7]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][8]$_DFFE_PP_", "u_trb.u_in_queue.entry_index[3][9]$_DFFE_PP_",
  "u_trb.u_in_queue.sticky_cut[0]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[10]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[11]$_DFFE_PP_",
  "u_trb.u_in_queue.sticky_cut[1]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[2]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[3]$_DFFE_PP_",
  "u_trb.u_in_queue.sticky_cut[4]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[5]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[6]$_DFFE_PP_",
  "u_trb.u_in_queue.sticky_cut[7]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[8]$_DFFE_PP_", "u_trb.u_in_queue.sticky_cut[9]$_DFFE_PP_",
  # the gates and buffers that drove only those registers or the replaced cones
  "_073223_", "_074769_", "_074826_", "_074839_", "_074840_", "_074841_", "_074842_", "_074843_",
  "_074844_", "_074845_", "_077860_", "_077863_", "_077864_", "_077865_", "_077866_", "_077867_",
  "_077868_", "_077869_", "_077870_", "_077871_", "_077872_", "_077873_", "_077874_", "_077875_",
  "_077876_", "_077877_", "_077878_", "_077879_", "_077880_", "_077881_", "_077882_", "_077883_",
  "_077884_", "_077885_", "_077886_", "_077887_", "_077888_", "_077889_", "_077890_", "_077891_",
  "_077892_", "_077893_", "_077894_", "_077895_", "_077896_", "_077897_", "_077898_", "_077899_",
  "_077900_", "_077901_", "_077902_", "_077903_", "_078434_", "_078436_", "_078440_", "_078446_",
  "_080234_", "_080235_", "_080236_", "_080238_", "_080330_", "_080449_", "_080450_", "_080451_",
  "_080452_", "_080453_", "_080454_", "_080455_", "_080456_", "_080457_", "_080458_", "_080459_",
  "_080460_", "_080461_", "_080462_", "_080463_", "_080464_", "_080465_", "_080466_", "_080467_",
  "_080468_", "_080469_", "_080470_", "_080471_", "_080472_", "_080473_", "_080474_", "_080475_",
  "_080476_", "_080477_", "_080478_", "_080479_", "_081106_", "_081684_", "_082497_", "_082498_",
  "_082499_", "_082500_", "_082501_", "_082502_", "_082537_", "_083074_", "_083075_", "_083076_",
  "_083077_", "_083078_", "_083079_", "_083080_", "_083081_", "_083082_", "_083083_", "_083084_",
  "_083085_", "_083086_", "_083087_", "_083088_", "_083089_", "_083090_", "_083091_", "_083092_",
  "_083093_", "_083094_", "_083171_", "_083172_", "_083173_", "_083174_", "_083175_", "_083176_",
  "_083177_", "_083178_", "_083179_", "_083180_", "_083181_", "_083182_", "_083183_", "_083184_",
  "_083185_", "_083186_", "_083187_", "_083188_", "_083189_", "_083190_", "_083191_", "_083414_",
  "_083522_", "_083523_", "_083524_", "_083525_", "_083526_", "_084784_", "_084785_", "_084786_",
  "_085954_", "_086165_", "_086166_", "_086167_", "_086168_", "_086209_", "_086210_", "_086740_",
  "_086742_", "_086743_", "_086744_", "_086745_", "_086746_", "_086747_", "_086748_", "_086749_",
  "_086750_", "_086751_", "_086752_", "_086753_", "_086754_", "_086768_", "_086788_", "_086789_",
  "_086790_", "_086791_", "_086792_", "_086793_", "_087552_", "_087553_", "_087554_", "_087555_",
  "_087556_", "_087557_", "_087558_", "_087559_", "_087560_", "_087561_", "_087562_", "_087563_",
  "_087570_", "_087571_", "_087572_", "_087573_", "_087574_", "_087575_", "_087576_", "_087577_",
  "_087578_", "_087579_", "_087580_", "_087581_", "_087582_", "_087583_", "_087584_", "_087585_",
  "_087586_", "_087587_", "_087588_", "_087589_", "_087597_", "_087598_", "_087599_", "_087600_",
  "_087601_", "_087602_", "_087603_", "_087604_", "_087605_", "_087606_", "_087607_", "_087608_",
  "_087609_", "_087610_", "_087611_", "_087612_", "_087613_", "_087614_", "_087615_", "_087616_",
  "_087617_", "_087618_", "_087619_", "_087640_", "_087641_", "_087642_", "_087643_", "_087644_",
  "_087645_", "_087646_", "_087647_", "_087648_", "_087649_", "_087650_", "_087651_", "_087652_",
  "_087653_", "_087654_", "_087655_", "_087656_", "_087657_", "_087658_", "_087659_", "_087660_",
  "_087661_", "_087662_", "_087663_", "_087664_", "_087665_", "_087666_", "_087667_", "_087670_",
  "_087671_", "_087672_", "_087863_", "_087864_", "_087865_", "_087866_", "_087867_", "_087868_",
  "_087869_", "_087870_", "_087871_", "_087872_", "_087873_", "_087874_", "_087978_", "_087983_",
  "_087984_", "_087985_", "_087986_", "_087987_", "_087988_", "_087989_", "_087990_", "_087991_",
  "_087992_", "_092155_", "_092259_", "_092260_", "_092261_", "_092263_", "_092528_", "_092529_",
  "_092627_", "_092628_", "_092629_", "_092630_", "_092631_", "_092632_", "_092633_", "_093847_",
  "_094167_", "_094552_", "_094553_", "_094569_", "_094570_", "_094571_", "_094572_", "_094573_",
  "_094574_", "_094734_", "_094735_", "_094736_", "_094737_", "_094942_", "_095033_", "_095034_",
  "_095035_", "_095036_", "_095037_", "_095038_", "_095039_", "_095040_", "_095041_", "_095042_",
  "_095043_", "_095044_", "_095045_", "_095046_", "_095047_", "_095048_", "_095049_", "_095050_",
  "_095051_", "_095052_", "_095053_", "_095054_", "_095055_", "_095056_", "_095057_", "_095058_",
  "_095059_", "_095060_", "_095061_", "_095062_", "_095063_", "_095064_", "_095065_", "_095066_",
  "_095067_", "_095068_", "_095069_", "_095070_", "_095071_", "_095072_", "_095073_", "_095074_",
  "_095075_", "_095076_", "_095077_", "_095078_", "_095079_", "_095080_", "_095081_", "_095082_",
  "_095083_", "_095084_", "_095085_", "_095100_", "_095101_", "_095102_", "_095103_", "_095104_",
  "_095105_", "_095106_", "_095224_", "_095225_", "_095226_", "_095227_", "_095228_", "_095229_",
  "_095230_", "_095231_", "_095232_", "_095233_", "_095234_", "_095235_", "_095236_", "_095237_",
  "_095238_", "_095239_", "_095240_", "_095241_", "_095242_", "_095253_", "_095254_", "_095255_",
  "_095256_", "_095257_", "_095258_", "_095259_", "_095260_", "_095261_", "_095270_", "_095474_",
  "_099312_", "_099313_", "_099562_", "_099563_", "_099564_", "_099565_", "_099566_", "_099567_",
  "_099568_", "_099569_", "_099570_", "_099790_", "_099791_", "_099792_", "_099793_", "_099794_",
  "_099795_", "_099796_", "_101266_", "_101267_", "_101613_", "_101614_", "_101615_", "_101616_",
  "_101617_", "_101618_", "_101619_", "_101809_", "_101810_", "_101811_", "_101812_", "_101813_",
  "_101814_", "_101815_", "_101816_", "_101817_", "_101818_", "_101819_", "_101820_", "_101821_",
  "_101822_", "_101823_", "_101824_", "_101825_", "_101826_", "_101827_", "_101828_", "_101829_",
  "_101859_", "_101970_", "_102054_", "_102055_", "_102056_", "_102057_", "_102058_", "_102059_",
  "_102321_", "_102335_", "_102354_", "_102355_", "_102356_", "_102357_", "_102358_", "_102359_",
  "_102360_", "_102361_", "_102362_", "_102363_", "_102364_", "_102365_", "_102366_", "_102367_",
  "_102368_", "_102369_", "_102370_", "_102373_", "_102374_", "_102375_", "_102378_", "_102379_",
  "_108062_", "_108469_", "_108470_", "_108471_", "_108472_", "_108473_", "_108474_", "_108475_",
  "_108476_", "_108477_", "_108478_", "_108479_", "_108480_", "_108481_", "_108482_", "_108483_",
  "_108527_", "_108528_", "_108688_", "_108689_", "_108690_", "_109853_", "_109854_", "_109984_",
  "_109985_", "_109986_", "_109987_", "_110339_", "_110340_", "_110341_", "_110342_", "_110343_",
  "_110487_", "_110488_", "_110489_", "_110501_", "_110502_", "_110503_", "_110504_", "_110512_",
  "_110513_", "_110514_", "_110515_", "_110516_", "_110517_", "_110518_", "_110519_", "_110520_",
  "_110521_", "_110522_", "_110524_", "_110525_", "_110526_", "_110527_", "_110528_", "_110529_",
  "_110530_", "_110531_", "_110532_", "_110533_", "_110534_", "_110536_", "_110537_", "_110538_",
  "_110539_", "_110540_", "_110541_", "_110542_", "_110544_", "_110547_", "_110548_", "_110549_",
  "_110550_", "_110551_", "_110552_", "_110553_", "_110554_", "_110555_", "_110556_", "_110557_",
  "_110558_", "_110559_", "_110560_", "_110561_", "_110562_", "_110563_", "_110564_", "_110565_",
  "_110566_", "_110567_", "_110568_", "_110569_", "_110570_", "_110571_", "_110572_", "_110573_",
  "_110574_", "_110575_", "_110576_", "_110577_", "_110578_", "_110579_", "_110580_", "_110581_",
  "_110582_", "_110583_", "_110613_", "_110707_", "_110708_", "_110747_", "_110748_", "_110749_",
  "_110750_", "_110751_", "_110752_", "_111167_", "_111168_", "_111225_", "_111226_", "_111244_",
  "_112536_", "_112537_", "_112538_", "_112553_", "_112554_", "_112555_", "_112556_", "_112557_",
  "_112558_", "_112559_", "_112560_", "_112561_", "_112562_", "_112563_", "_112564_", "_112565_",
  "_112566_", "_112567_", "_112568_", "_112569_", "_112574_", "_112575_", "_112576_", "_112577_",
  "_112578_", "_112598_", "_112756_", "_112757_", "_112758_", "_112759_", "_112760_", "_112761_",
  "_112762_", "_112763_", "_112764_", "_112765_", "_112766_", "_112767_", "_112768_", "_112769_",
  "_112770_", "_112771_", "_112827_", "_112828_", "_113036_", "_113234_", "_113235_", "_113236_",
  "_113313_", "_113314_", "_113315_", "_113420_", "_113421_", "_113422_", "_113534_", "_113535_",
  "_113536_", "_113537_", "_113538_", "_113539_", "_113540_", "_113541_", "_113601_", "_113602_",
  "_113603_", "_113604_", "_114401_", "_114402_", "_114403_", "_114404_", "_114405_", "_114406_",
  "_114407_", "_114408_", "_114409_", "_114410_", "_114411_", "_114412_", "_114413_", "_114414_",
  "_114415_", "_114416_", "_114417_", "_114418_", "_114419_", "_114420_", "_114421_", "_114422_",
  "_114689_", "_114690_", "_114691_", "_114692_", "_114693_", "_114694_", "_114695_", "_114696_",
  "_114697_", "_114698_", "_114699_", "_115580_", "_115581_", "_117326_", "_117327_", "_117328_",
  "_117329_", "_117330_", "_117331_", "_117332_", "_117333_", "_117334_", "_117335_", "_117336_",
  "_117337_", "_117338_", "_117339_", "_117340_", "_117341_", "_117342_", "_117343_", "_117344_",
  "_117345_", "_117346_", "_117347_", "_117348_", "_117349_", "_117350_", "_117351_", "_117356_",
  "_117357_", "_117358_", "_117359_", "_117407_", "_117408_", "_117409_", "_117410_", "_117411_",
  "_117412_", "_117415_", "_117418_", "_117425_", "_117426_", "_117427_", "_117428_", "_117429_",
  "_117430_", "_117431_", "_117432_", "_117433_", "_117434_", "_117448_", "_117455_", "_117456_",
  "_117457_", "_117458_", "_117459_", "_117460_", "_117461_", "_117462_", "_117463_", "_117464_",
  "_117465_", "_117466_", "_117467_", "_117468_", "_117473_", "_117474_", "_117475_", "_117542_",
  "_117543_", "_117544_", "_117545_", "_117546_", "_117547_", "_117786_", "_117787_", "_118053_",
  "_118054_", "_118055_", "_118056_", "_118069_", "_118091_", "_118092_", "_118335_", "_118336_",
  "_118337_", "_118338_", "_118339_", "_118340_", "_118341_", "_118342_", "_118343_", "_118345_",
  "_118346_", "_118350_", "_118351_", "_118352_", "_118353_", "_118354_", "_118616_", "_118627_",
  "_118910_", "_118913_", "_118931_", "_118932_", "_118933_", "_118934_", "_118935_", "_118936_",
  "_118937_", "_118938_", "_118939_", "_118940_", "_119428_", "_119429_", "_119430_", "_119431_",
  "_119432_", "_119433_", "_119434_", "_119435_", "_119436_", "_119437_", "_119438_", "_119439_",
  "_119441_", "_119442_", "_119443_", "_119444_", "_119445_", "_119446_", "_119447_", "_119448_",
  "_119449_", "_119450_", "_119451_", "_119452_", "_119453_", "_119454_", "_119455_", "_119456_",
  "_119457_", "_119458_", "_119459_", "_119460_", "_119461_", "_119462_", "_119463_", "_119464_",
  "_119465_", "_119466_", "_119467_", "_119468_", "_119469_", "_119470_", "_119471_", "_119472_",
  "_119473_", "_119474_", "_119475_", "_119476_", "_119477_", "_119478_", "_119479_", "_119480_",
  "_119481_", "_119482_", "_119483_", "_119484_", "_119485_", "_119486_", "_119487_", "_119488_",
  "_119489_", "_119819_", "_119820_", "_119821_", "_119829_", "_119830_", "_119831_", "_119832_",
  "_119833_", "_119834_", "_120014_", "_120015_", "_120016_", "_120115_", "_120116_", "_120117_",
  "_120118_", "_120119_", "_120120_", "_120121_", "_120122_", "_120123_", "_120135_", "_120136_",
  "_120137_", "_120138_", "_120212_", "_120213_", "_120214_", "_120215_", "_120216_", "_120225_",
  "_120226_", "_120227_", "_120228_", "_120229_", "_120230_", "_120231_", "_120232_", "_120233_",
  "_120234_", "_120235_", "_120236_", "_120237_", "_120238_", "_120239_", "_120240_", "_120241_",
  "_120242_", "_120243_", "_120244_", "_120351_", "_120352_", "_120353_", "_120417_", "_120418_",
  "_120522_", "_120523_", "_120524_", "_120525_", "_120526_", "_120527_", "_120528_", "_120529_",
  "_120530_", "_120531_", "_121307_", "_121308_", "_121309_", "_121310_", "_121311_", "_121312_",
  "_121313_", "_121314_", "_121315_", "_121316_", "_121317_", "_121337_", "_121338_", "_121339_",
  "_121340_", "_121341_", "_121342_", "_121343_", "_121344_", "_121345_", "_121346_", "_121347_",
  "_121348_", "_121349_", "_121350_", "_121351_", "_121352_", "_121353_", "_121354_", "_121355_",
  "_121356_", "_121357_", "_121358_", "_121359_", "_121360_", "_121361_", "_121362_", "_121363_",
  "_121364_", "_121365_", "_121366_", "_121377_", "_121378_", "_121379_", "_121380_", "_121381_",
  "_122728_", "_122729_", "_122730_", "_122731_", "_122732_", "_122796_", "_122797_", "_122798_",
  "_122799_", "_122800_", "_122801_", "_122802_", "_122803_", "_122804_", "_122805_", "_122806_",
  "_122807_", "_122808_", "_122809_", "_122810_", "_122811_", "_122812_", "_122813_", "_122814_",
  "_122815_", "_122816_", "_122817_", "_122818_", "_122819_", "_122820_", "_122821_", "_122822_",
  "_122823_", "_122824_", "_122825_", "_122826_", "_122827_", "_122845_", "_122846_", "_122847_",
  "_122848_", "_122849_", "_122850_", "_122851_", "_122852_", "_122853_", "_122854_", "_122855_",
  "_122856_", "_122857_", "_122858_", "_122859_", "_122860_", "_122861_", "_122862_", "_122863_",
  "_122864_", "_122865_", "_122866_", "_122867_", "_122868_", "_122869_", "_122870_", "_122871_",
  "_122872_", "_122873_", "_122874_", "_122875_", "_122876_", "_122877_", "_122878_", "_122879_",
  "_122880_", "_122881_", "_122882_", "_122883_", "_122884_", "_122885_", "_122886_", "_122887_",
  "_122888_", "_122889_", "_122890_", "_122891_", "_122892_", "_122893_", "_122894_", "_122895_",
  "_122896_", "_122897_", "_122898_", "_122899_", "_122900_", "_122901_", "_122902_", "_122903_",
  "_122904_", "_122905_", "_122906_", "_122907_", "_122908_", "_122909_", "_122910_", "_122911_",
  "_122912_", "_122913_", "_122914_", "_122915_", "_122916_", "_122917_", "_122918_", "_122919_",
  "_122920_", "_122921_", "_122922_", "_122923_", "_122924_", "_122925_", "_122926_", "_122927_",
  "_122928_", "_122929_", "_122930_", "_122931_", "_122932_", "_122933_", "_122934_", "_122935_",
  "_122936_", "_122937_", "_122938_", "_122939_", "_122940_", "_122941_", "_123048_", "_123049_",
  "_123163_", "_123197_", "_123387_", "_123438_", "_123439_", "_123654_", "_123655_", "_123656_",
  "_123657_", "_123658_", "_123659_", "_123667_", "_123668_", "_123669_", "_123868_", "_124711_",
  "_124713_", "_124714_", "_124719_", "_124720_", "_124721_", "_124722_", "_124723_", "_124724_",
  "_124725_", "_124726_", "_124727_", "_124728_", "_124729_", "_124730_", "_124731_", "_124732_",
  "_124733_", "_124734_", "_124735_", "_124736_", "_124737_", "_124738_", "_124739_", "_124740_",
  "_124741_", "_124742_", "_124743_", "_124744_", "_124745_", "_124746_", "_124747_", "_124748_",
  "_124749_", "_124750_", "_124751_", "_124752_", "_124753_", "_124754_", "_124755_", "_124756_",
  "_124817_", "_124940_", "_124941_", "_124942_", "_124943_", "_124944_", "_124945_", "_124946_",
  "_124947_", "_124948_", "_124949_", "_124950_", "_124951_", "_124952_", "_124953_", "_124954_",
  "_124955_", "_124956_", "_124957_", "_124958_", "_124959_", "_124960_", "_124961_", "_124962_",
  "_124963_", "_124982_", "_124983_", "_124984_", "_124985_", "_124986_", "_124987_", "_124988_",
  "hold10162", "hold10163", "hold10164", "hold10165", "hold10172", "hold10190", "hold10208", "hold10298",
  "hold10306", "hold10312", "hold10317", "hold10328", "hold10330", "hold9237", "hold9244", "hold9252",
  "hold9261", "hold9265", "hold9276", "hold9296", "hold9302", "hold9306", "hold9333", "hold9344",
  "hold9359", "hold9360", "hold9368", "hold9378", "hold9393", "hold9416", "hold9417", "hold9420",
  "hold9425", "hold9426", "hold9428", "hold9431", "hold9434", "hold9439", "hold9448", "hold9465",
  "hold9469", "hold9471", "hold9473", "hold9474", "hold9490", "hold9491", "hold9494", "hold9500",
  "hold9508", "hold9514", "hold9685", "hold9688", "hold9755", "hold9823", "hold9840", "hold9842",
  "hold9849", "load_slew7601", "load_slew7614", "rebuffer2220", "rebuffer2221", "rebuffer2605", "rebuffer2623", "rebuffer2628",
  "rebuffer2636", "rebuffer2644", "rebuffer2675", "rebuffer2683", "rebuffer2685", "rebuffer2689", "rebuffer2690", "rebuffer2731",
  "rebuffer2732", "rebuffer3666", "rebuffer3990", "rebuffer4020", "rebuffer4544", "rebuffer4820", "rebuffer4821", "rebuffer4824",
  "rebuffer4912", "rebuffer5768", "rebuffer5834", "rebuffer5835", "rebuffer5836", "rebuffer5837", "rebuffer5839", "rebuffer6064",
  "rebuffer6065", "rebuffer6066", "rebuffer6067", "rebuffer6068", "rebuffer6070", "rebuffer6071", "rebuffer6073", "rebuffer6074",
  "rebuffer6075", "rebuffer6084", "rebuffer6086", "rebuffer6541", "rebuffer6674", "rebuffer6734", "rebuffer6838", "rebuffer6846",
  "rebuffer7016", "rebuffer7540", "rebuffer7547", "rebuffer8440"
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports and clocks that the locked limits leave to the project in functional mode
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["core_clk", "link_clk", "fabric_clk", "scan_clk", "core_rst_n", "link_rst_n", "fabric_rst_n", "test_mode", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_arburst", "axi_awburst", "axi_arsize", "axi_awsize",
         "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
         "axi_awid[1]", "axi_awid[2]", "axi_awid[3]",
         "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst is INCR of 16-byte beats from a 16-byte aligned address, at most 64 beats long, with the four fixed IDs 0 to 3"

[[allow]]
what = "unread_input"
names = ["axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "responses come back only for IDs 0 to 3, and only bit 1 of a response separates an error (SLVERR, DECERR) from OKAY, since the block issues no exclusive access"

[[allow]]
what = "unread_input"
names = ["link_rx_keep[0]"]
reason = "keep is contiguous from byte 0, so bit 0 is set on every word and the byte count is taken from the other bits"

# scan outputs, ahead of the rest so that a chain ending on a crossing register is taken here
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where every register runs on scan_clk; in functional mode nothing outside reads it"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst.u_core_reset_sync.stage1_q", "u_rst.u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "link_rst_n"]
to = ["u_rst.gen_partner[*].u_reset_sync.stage1_q", "u_rst.gen_partner[*].u_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously and released through each partner's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.close_request", "u_rst.closed_ack", "u_rst.flush_request", "u_rst.flushed_ack", "u_rst.reset_request"]
reason = "levels of the reset request and acknowledge between domains, each held until the other side answers"

# asynchronous FIFO pointers, Gray coded
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.wr_ptr_gray", "u_link_rx.u_fifo.rd_ptr_gray",
        "u_link_tx.gen_lane[*].u_fifo.wr_ptr_gray", "u_link_tx.gen_lane[*].u_fifo.rd_ptr_gray",
        "u_link_tx.u_order_fifo.wr_ptr_gray", "u_link_tx.u_order_fifo.rd_ptr_gray",
        "u_link_tx.u_port.main_popped_gray", "u_link_tx.u_port.retry_popped_gray",
        "u_dma.u_bridge.u_aw_fifo.wr_ptr_gray", "u_dma.u_bridge.u_aw_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_w_fifo.wr_ptr_gray", "u_dma.u_bridge.u_w_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_b_fifo.wr_ptr_gray", "u_dma.u_bridge.u_b_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_ar_fifo.wr_ptr_gray", "u_dma.u_bridge.u_ar_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_r_fifo.wr_ptr_gray", "u_dma.u_bridge.u_r_fifo.rd_ptr_gray",
        "u_cfg.u_fifo.wr_ptr_gray", "u_cfg.u_fifo.rd_ptr_gray"]
gated_by = ["u_rst.core_srst", "u_rst.gen_partner[*].srst_q", "u_rst.partner_flush[*]", "u_rst.halves_flush[*]", "u_link_rx.clear", "u_link_tx.clear"]
reason = "Gray-coded FIFO pointers and transmit credit counts, one bit changing at a time, each bit through two stages"

# asynchronous FIFO storage
[[crossing]]
scheme = "qualified"
from = ["u_link_rx.u_fifo.mem", "u_link_tx.gen_lane[*].u_fifo.mem", "u_link_tx.u_order_fifo.mem",
        "u_dma.u_bridge.u_aw_fifo.mem", "u_dma.u_bridge.u_w_fifo.mem", "u_dma.u_bridge.u_b_fifo.mem",
        "u_dma.u_bridge.u_ar_fifo.mem", "u_dma.u_bridge.u_r_fifo.mem", "u_cfg.u_fifo.mem"]
to = ["u_link_rx.u_fifo.rd_data", "u_link_tx.gen_lane[*].u_fifo.rd_data", "u_link_tx.u_order_fifo.rd_data",
      "u_dma.u_bridge.u_aw_fifo.rd_data", "u_dma.u_bridge.u_w_fifo.rd_data", "u_dma.u_bridge.u_b_fifo.rd_data",
      "u_dma.u_bridge.u_ar_fifo.rd_data", "u_dma.u_bridge.u_r_fifo.rd_data", "u_cfg.u_fifo.rd_data"]
reason = "FIFO words written before the write pointer moves and read only once the synchronized pointer shows them"

# status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_port.ustate_q", "u_link_rx.u_port.nonempty_q", "u_cfg.irq_core"]
gated_by = ["u_rst.core_srst", "u_rst.gen_partner[*].srst_q", "u_rst.partner_flush[*]", "u_rst.halves_flush[*]", "u_link_rx.clear", "u_link_tx.clear"]
reason = "link state (quasi-static, taken after two equal samples), the receive FIFO's wake level and the interrupt level, each bit through two stages"
