# released cells that ECO 1 removes, written by make eco1-except from the patch's edits
[frozen]
reason = "gates and buffers of the old logic of the changed endpoints, left without a load by the patch and deleted"
except = [
  "_061786_",
  "_061787_",
  "_082679_",
  "_082680_",
  "_082681_",
  "_085769_",
  "_085770_",
  "_088502_",
  "_088505_",
  "_090514_",
  "_091044_",
  "_091154_",
  "_091155_",
  "_091419_",
  "_091420_",
  "_091428_",
  "_091429_",
  "_091439_",
  "_091444_",
  "_091445_",
  "_091460_",
  "_091461_",
  "_091466_",
  "_091476_",
  "_091477_",
  "_091728_",
  "_091735_",
  "_091736_",
  "_092232_",
  "_093527_",
  "_093532_",
  "_093534_",
  "_093535_",
  "_094054_",
  "_094055_",
  "_094063_",
  "_094064_",
  "_094072_",
  "_094073_",
  "_094081_",
  "_094082_",
  "_094090_",
  "_094091_",
  "_094099_",
  "_094100_",
  "_094108_",
  "_094109_",
  "_094117_",
  "_094118_",
  "_094125_",
  "_094147_",
  "_094148_",
  "_094156_",
  "_094157_",
  "_094165_",
  "_094166_",
  "_094174_",
  "_094175_",
  "_094183_",
  "_094184_",
  "_094192_",
  "_094193_",
  "_094201_",
  "_094202_",
  "_094208_",
  "_094784_",
  "_094916_",
  "_095685_",
  "_095707_",
  "_095708_",
  "_095711_",
  "_095712_",
  "_095713_",
  "_095714_",
  "_095724_",
  "_095725_",
  "_095726_",
  "_095727_",
  "_095732_",
  "_095733_",
  "_095734_",
  "_095735_",
  "_095736_",
  "_095737_",
  "_095738_",
  "_095739_",
  "_095740_",
  "_095741_",
  "_095758_",
  "_095761_",
  "_095762_",
  "_095763_",
  "_095764_",
  "_095765_",
  "_095766_",
  "_095767_",
  "_095768_",
  "_095770_",
  "_095771_",
  "_095772_",
  "_095773_",
  "_096572_",
  "_096573_",
  "_096574_",
  "_096575_",
  "_096576_",
  "_097380_",
  "_097490_",
  "_097492_",
  "_097493_",
  "_097571_",
  "_097579_",
  "_097580_",
  "_097581_",
  "_097584_",
  "_097640_",
  "_098729_",
  "load_slew11317",
  "rebuffer11755",
  "rebuffer11756",
  "rebuffer11757",
  "rebuffer11758",
  "rebuffer11759",
  "rebuffer11760",
  "rebuffer11761",
  "rebuffer11762",
  "rebuffer11770",
  "rebuffer11771",
  "rebuffer11774",
  "rebuffer11775",
  "rebuffer11776",
  "rebuffer11777",
  "rebuffer11778",
  "rebuffer11779",
  "rebuffer11781",
  "rebuffer11782",
  "rebuffer11795",
  "rebuffer11796",
  "rebuffer11797",
  "rebuffer11801",
  "rebuffer11802",
  "rebuffer2603",
  "rebuffer4034",
  "rebuffer7975",
  "remap13002",
  "remap13009",
  "remap13010",
]
