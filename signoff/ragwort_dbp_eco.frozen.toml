# Written by `make eco-frozen` from the ECO stage's cell report. Do not edit.
# 56 queue flops and 317 gates
[frozen]
reason = "the training queue keeps 20 of its 34 bits, so the flops of the other 14 go, with the gates that fed only them, the release 1.0 index folds of tables 1 and 2, and the gates of the THRESHOLD reset value that the new logic replaces"
except = [
  '_11629_',
  '_11630_',
  '_11631_',
  '_11633_',
  '_11634_',
  '_11635_',
  '_11637_',
  '_11638_',
  '_11639_',
  '_11641_',
  '_11642_',
  '_11643_',
  '_11645_',
  '_11646_',
  '_11647_',
  '_11649_',
  '_11650_',
  '_11651_',
  '_11653_',
  '_11654_',
  '_11655_',
  '_11805_',
  '_11833_',
  '_11841_',
  '_11843_',
  '_11846_',
  '_11848_',
  '_11855_',
  '_11859_',
  '_11861_',
  '_11864_',
  '_12015_',
  '_12052_',
  '_12127_',
  '_12128_',
  '_12157_',
  '_12167_',
  '_12183_',
  '_12184_',
  '_12224_',
  '_12231_',
  '_12233_',
  '_12237_',
  '_12246_',
  '_12249_',
  '_12253_',
  '_12257_',
  '_12258_',
  '_12283_',
  '_12285_',
  '_12286_',
  '_12304_',
  '_12343_',
  '_12344_',
  '_12345_',
  '_12347_',
  '_12348_',
  '_12349_',
  '_12351_',
  '_12352_',
  '_12353_',
  '_12355_',
  '_12356_',
  '_12357_',
  '_12366_',
  '_12370_',
  '_12371_',
  '_12373_',
  '_12377_',
  '_12378_',
  'u_predictor._1177_',
  'u_predictor._1178_',
  'u_predictor._1179_',
  'u_predictor._1180_',
  'u_predictor._1402_',
  'u_predictor._1408_',
  'u_predictor._1437_',
  'u_predictor._1438_',
  'u_predictor._1439_',
  'u_predictor._1440_',
  'u_predictor._1441_',
  'u_predictor._1442_',
  'u_predictor._1443_',
  'u_predictor._1444_',
  'u_predictor._1445_',
  'u_predictor._1446_',
  'u_predictor._1447_',
  'u_predictor._1448_',
  'u_predictor._1449_',
  'u_predictor._1450_',
  'u_predictor._1451_',
  'u_predictor._1452_',
  'u_predictor._1453_',
  'u_predictor._1454_',
  'u_predictor._1455_',
  'u_predictor._1456_',
  'u_predictor._1457_',
  'u_predictor._1458_',
  'u_predictor._1459_',
  'u_predictor._1460_',
  'u_predictor._1461_',
  'u_predictor._1462_',
  'u_predictor._1463_',
  'u_predictor._1464_',
  'u_predictor._1465_',
  'u_predictor._1466_',
  'u_predictor._1467_',
  'u_predictor._1468_',
  'u_predictor._1469_',
  'u_predictor._1470_',
  'u_predictor._1471_',
  'u_predictor._1472_',
  'u_predictor._1473_',
  'u_predictor._1474_',
  'u_predictor._1475_',
  'u_predictor._1476_',
  'u_predictor._1477_',
  'u_predictor._1478_',
  'u_predictor._1479_',
  'u_predictor._1480_',
  'u_predictor._1481_',
  'u_predictor._1482_',
  'u_predictor._1483_',
  'u_predictor._1484_',
  'u_predictor._1485_',
  'u_predictor._1486_',
  'u_predictor._1487_',
  'u_predictor._1488_',
  'u_predictor._1489_',
  'u_predictor._1490_',
  'u_predictor._1491_',
  'u_predictor._1492_',
  'u_predictor._1493_',
  'u_predictor._1494_',
  'u_predictor._1495_',
  'u_predictor._1496_',
  'u_predictor._1497_',
  'u_predictor._1498_',
  'u_predictor._1499_',
  'u_predictor._1500_',
  'u_predictor._1501_',
  'u_predictor._1502_',
  'u_predictor._1503_',
  'u_predictor._1504_',
  'u_predictor._1505_',
  'u_predictor._1506_',
  'u_predictor._1507_',
  'u_predictor._1508_',
  'u_predictor._1509_',
  'u_predictor._1510_',
  'u_predictor._1511_',
  'u_predictor._1512_',
  'u_predictor._1513_',
  'u_predictor._1514_',
  'u_predictor._1515_',
  'u_predictor._1516_',
  'u_predictor._1517_',
  'u_predictor._1518_',
  'u_predictor._1519_',
  'u_predictor._1520_',
  'u_predictor._1521_',
  'u_predictor._1522_',
  'u_predictor._1523_',
  'u_predictor._1524_',
  'u_predictor._1525_',
  'u_predictor._1526_',
  'u_predictor._1527_',
  'u_predictor._1528_',
  'u_predictor._1529_',
  'u_predictor._1530_',
  'u_predictor._1531_',
  'u_predictor._1532_',
  'u_predictor._1533_',
  'u_predictor._1534_',
  'u_predictor._1535_',
  'u_predictor._1536_',
  'u_predictor._1537_',
  'u_predictor._1538_',
  'u_predictor._1539_',
  'u_predictor._1540_',
  'u_predictor._1541_',
  'u_predictor._1542_',
  'u_predictor._1543_',
  'u_predictor._1544_',
  'u_predictor._1545_',
  'u_predictor._1546_',
  'u_predictor._1547_',
  'u_predictor._1548_',
  'u_predictor._1549_',
  'u_predictor._1550_',
  'u_predictor._1551_',
  'u_predictor._1552_',
  'u_predictor._1678_',
  'u_predictor._1679_',
  'u_predictor._1680_',
  'u_predictor._1681_',
  'u_predictor._1682_',
  'u_predictor._1683_',
  'u_predictor._1684_',
  'u_predictor._1685_',
  'u_predictor._1686_',
  'u_predictor._1687_',
  'u_predictor._1688_',
  'u_predictor._1689_',
  'u_predictor._1690_',
  'u_predictor._1691_',
  'u_predictor._1692_',
  'u_predictor._1693_',
  'u_predictor._1694_',
  'u_predictor._1695_',
  'u_predictor._1696_',
  'u_predictor._1697_',
  'u_predictor._1698_',
  'u_predictor._1699_',
  'u_predictor._1743_',
  'u_predictor._1744_',
  'u_predictor._1745_',
  'u_predictor._1746_',
  'u_predictor._1747_',
  'u_predictor._1748_',
  'u_predictor._1749_',
  'u_predictor._1750_',
  'u_predictor._1751_',
  'u_predictor._1752_',
  'u_predictor._1753_',
  'u_predictor._1754_',
  'u_predictor._1755_',
  'u_predictor._1756_',
  'u_predictor._1757_',
  'u_predictor._1758_',
  'u_predictor._1759_',
  'u_predictor._1760_',
  'u_predictor._1761_',
  'u_predictor._1762_',
  'u_predictor._1763_',
  'u_predictor._1764_',
  'u_predictor._1765_',
  'u_predictor._1766_',
  'u_predictor._1767_',
  'u_predictor._1768_',
  'u_predictor._1769_',
  'u_predictor._1770_',
  'u_predictor._1771_',
  'u_predictor._1772_',
  'u_predictor._1773_',
  'u_predictor._1774_',
  'u_predictor._1775_',
  'u_predictor._1776_',
  'u_predictor._1827_',
  'u_predictor._1828_',
  'u_predictor._1829_',
  'u_predictor._1830_',
  'u_predictor._1831_',
  'u_predictor._1832_',
  'u_predictor._1833_',
  'u_predictor._1834_',
  'u_predictor._1835_',
  'u_predictor._1836_',
  'u_predictor._1837_',
  'u_predictor._1838_',
  'u_predictor._1839_',
  'u_predictor._1840_',
  'u_predictor._1841_',
  'u_predictor._1842_',
  'u_predictor._1843_',
  'u_predictor._1844_',
  'u_predictor._1846_',
  'u_predictor._1847_',
  'u_predictor._1848_',
  'u_predictor._1849_',
  'u_predictor._1850_',
  'u_predictor._1851_',
  'u_predictor._1852_',
  'u_predictor._1853_',
  'u_predictor._1854_',
  'u_predictor._1855_',
  'u_predictor._1856_',
  'u_predictor._1857_',
  'u_predictor._1858_',
  'u_predictor._1859_',
  'u_predictor._1860_',
  'u_predictor._1861_',
  'u_predictor._1862_',
  'u_predictor._1863_',
  'u_predictor._1881_',
  'u_predictor._1882_',
  'u_predictor._1883_',
  'u_predictor._1884_',
  'u_predictor._1885_',
  'u_predictor._1886_',
  'u_predictor._1887_',
  'u_predictor._1888_',
  'u_predictor._1889_',
  'u_predictor._1890_',
  'u_predictor._1891_',
  'u_predictor._1892_',
  'u_predictor._1893_',
  'u_predictor._1894_',
  'u_predictor._1895_',
  'u_predictor._1898_',
  'u_predictor._1899_',
  'u_predictor._1900_',
  'u_predictor._1901_',
  'u_predictor._1902_',
  'u_predictor._1903_',
  'u_predictor._1905_',
  'u_predictor._1906_',
  'u_regs._2216_',
  'u_regs._2218_',
  'u_regs._2219_',
  'u_sampler._0898_',
  'u_predictor.queue\[114\]$_DFFE_PP_',
  'u_predictor.queue\[115\]$_DFFE_PP_',
  'u_predictor.queue\[116\]$_DFFE_PP_',
  'u_predictor.queue\[117\]$_DFFE_PP_',
  'u_predictor.queue\[118\]$_DFFE_PP_',
  'u_predictor.queue\[119\]$_DFFE_PP_',
  'u_predictor.queue\[120\]$_DFFE_PP_',
  'u_predictor.queue\[121\]$_DFFE_PP_',
  'u_predictor.queue\[122\]$_DFFE_PP_',
  'u_predictor.queue\[123\]$_DFFE_PP_',
  'u_predictor.queue\[124\]$_DFFE_PP_',
  'u_predictor.queue\[125\]$_DFFE_PP_',
  'u_predictor.queue\[126\]$_DFFE_PP_',
  'u_predictor.queue\[127\]$_DFFE_PP_',
  'u_predictor.queue\[12\]$_DFFE_PP_',
  'u_predictor.queue\[13\]$_DFFE_PP_',
  'u_predictor.queue\[14\]$_DFFE_PP_',
  'u_predictor.queue\[15\]$_DFFE_PP_',
  'u_predictor.queue\[16\]$_DFFE_PP_',
  'u_predictor.queue\[17\]$_DFFE_PP_',
  'u_predictor.queue\[18\]$_DFFE_PP_',
  'u_predictor.queue\[19\]$_DFFE_PP_',
  'u_predictor.queue\[20\]$_DFFE_PP_',
  'u_predictor.queue\[21\]$_DFFE_PP_',
  'u_predictor.queue\[22\]$_DFFE_PP_',
  'u_predictor.queue\[23\]$_DFFE_PP_',
  'u_predictor.queue\[24\]$_DFFE_PP_',
  'u_predictor.queue\[25\]$_DFFE_PP_',
  'u_predictor.queue\[46\]$_DFFE_PP_',
  'u_predictor.queue\[47\]$_DFFE_PP_',
  'u_predictor.queue\[48\]$_DFFE_PP_',
  'u_predictor.queue\[49\]$_DFFE_PP_',
  'u_predictor.queue\[50\]$_DFFE_PP_',
  'u_predictor.queue\[51\]$_DFFE_PP_',
  'u_predictor.queue\[52\]$_DFFE_PP_',
  'u_predictor.queue\[53\]$_DFFE_PP_',
  'u_predictor.queue\[54\]$_DFFE_PP_',
  'u_predictor.queue\[55\]$_DFFE_PP_',
  'u_predictor.queue\[56\]$_DFFE_PP_',
  'u_predictor.queue\[57\]$_DFFE_PP_',
  'u_predictor.queue\[58\]$_DFFE_PP_',
  'u_predictor.queue\[59\]$_DFFE_PP_',
  'u_predictor.queue\[80\]$_DFFE_PP_',
  'u_predictor.queue\[81\]$_DFFE_PP_',
  'u_predictor.queue\[82\]$_DFFE_PP_',
  'u_predictor.queue\[83\]$_DFFE_PP_',
  'u_predictor.queue\[84\]$_DFFE_PP_',
  'u_predictor.queue\[85\]$_DFFE_PP_',
  'u_predictor.queue\[86\]$_DFFE_PP_',
  'u_predictor.queue\[87\]$_DFFE_PP_',
  'u_predictor.queue\[88\]$_DFFE_PP_',
  'u_predictor.queue\[89\]$_DFFE_PP_',
  'u_predictor.queue\[90\]$_DFFE_PP_',
  'u_predictor.queue\[91\]$_DFFE_PP_',
  'u_predictor.queue\[92\]$_DFFE_PP_',
  'u_predictor.queue\[93\]$_DFFE_PP_',
  'remap2426',
  'remap2435',
  'remap2437',
  'remap2441',
  'remap2460',
  'remap2461',
]
