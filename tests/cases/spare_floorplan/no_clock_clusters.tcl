# every cluster of hclk, index 03 in QRX_SPARE_CLOCKS
foreach cluster [clusters spare_03_*] {
  remove_cluster $cluster
}
