# Supply feed points, written by flow/feed_points.py from the floorplan

# TopMetal2 straps of the chip cross the TopMetal1 stripes every 100 um per supply

[power]
sources.VDD = [
  ["TopMetal1", 30.080, 36.340],
  ["TopMetal1", 30.080, 136.340],
  ["TopMetal1", 30.080, 236.340],
  ["TopMetal1", 30.080, 336.340],
  ["TopMetal1", 30.080, 436.340],
  ["TopMetal1", 30.080, 536.340],
  ["TopMetal1", 30.080, 636.340],
  ["TopMetal1", 30.080, 736.340],
  ["TopMetal1", 30.080, 836.340],
  ["TopMetal1", 30.080, 936.340],
  ["TopMetal1", 30.080, 1036.340],
  ["TopMetal1", 30.080, 1136.340],
  ["TopMetal1", 30.080, 1236.340],
  ["TopMetal1", 30.080, 1336.340],
  ["TopMetal1", 30.080, 1436.340],
  ["TopMetal1", 30.080, 1536.340],
  ["TopMetal1", 30.080, 1636.340],
  ["TopMetal1", 30.080, 1736.340],
  ["TopMetal1", 30.080, 1836.340],
  ["TopMetal1", 130.080, 36.340],
  ["TopMetal1", 130.080, 136.340],
  ["TopMetal1", 130.080, 236.340],
  ["TopMetal1", 130.080, 336.340],
  ["TopMetal1", 130.080, 436.340],
  ["TopMetal1", 130.080, 536.340],
  ["TopMetal1", 130.080, 636.340],
  ["TopMetal1", 130.080, 736.340],
  ["TopMetal1", 130.080, 836.340],
  ["TopMetal1", 130.080, 936.340],
  ["TopMetal1", 130.080, 1036.340],
  ["TopMetal1", 130.080, 1136.340],
  ["TopMetal1", 130.080, 1236.340],
  ["TopMetal1", 130.080, 1336.340],
  ["TopMetal1", 130.080, 1436.340],
  ["TopMetal1", 130.080, 1536.340],
  ["TopMetal1", 130.080, 1636.340],
  ["TopMetal1", 130.080, 1736.340],
  ["TopMetal1", 130.080, 1836.340],
  ["TopMetal1", 230.080, 36.340],
  ["TopMetal1", 230.080, 136.340],
  ["TopMetal1", 230.080, 236.340],
  ["TopMetal1", 230.080, 336.340],
  ["TopMetal1", 230.080, 436.340],
  ["TopMetal1", 230.080, 536.340],
  ["TopMetal1", 230.080, 636.340],
  ["TopMetal1", 230.080, 736.340],
  ["TopMetal1", 230.080, 836.340],
  ["TopMetal1", 230.080, 936.340],
  ["TopMetal1", 230.080, 1036.340],
  ["TopMetal1", 230.080, 1136.340],
  ["TopMetal1", 230.080, 1236.340],
  ["TopMetal1", 230.080, 1336.340],
  ["TopMetal1", 230.080, 1436.340],
  ["TopMetal1", 230.080, 1536.340],
  ["TopMetal1", 230.080, 1636.340],
  ["TopMetal1", 230.080, 1736.340],
  ["TopMetal1", 230.080, 1836.340],
  ["TopMetal1", 330.080, 36.340],
  ["TopMetal1", 330.080, 136.340],
  ["TopMetal1", 330.080, 236.340],
  ["TopMetal1", 330.080, 336.340],
  ["TopMetal1", 330.080, 436.340],
  ["TopMetal1", 330.080, 536.340],
  ["TopMetal1", 330.080, 636.340],
  ["TopMetal1", 330.080, 736.340],
  ["TopMetal1", 330.080, 836.340],
  ["TopMetal1", 330.080, 936.340],
  ["TopMetal1", 330.080, 1036.340],
  ["TopMetal1", 330.080, 1136.340],
  ["TopMetal1", 330.080, 1236.340],
  ["TopMetal1", 330.080, 1336.340],
  ["TopMetal1", 330.080, 1436.340],
  ["TopMetal1", 330.080, 1536.340],
  ["TopMetal1", 330.080, 1636.340],
  ["TopMetal1", 330.080, 1736.340],
  ["TopMetal1", 330.080, 1836.340],
  ["TopMetal1", 430.080, 36.340],
  ["TopMetal1", 430.080, 136.340],
  ["TopMetal1", 430.080, 236.340],
  ["TopMetal1", 430.080, 336.340],
  ["TopMetal1", 430.080, 436.340],
  ["TopMetal1", 430.080, 536.340],
  ["TopMetal1", 430.080, 636.340],
  ["TopMetal1", 430.080, 736.340],
  ["TopMetal1", 430.080, 836.340],
  ["TopMetal1", 430.080, 936.340],
  ["TopMetal1", 430.080, 1036.340],
  ["TopMetal1", 430.080, 1136.340],
  ["TopMetal1", 430.080, 1236.340],
  ["TopMetal1", 430.080, 1336.340],
  ["TopMetal1", 430.080, 1436.340],
  ["TopMetal1", 430.080, 1536.340],
  ["TopMetal1", 430.080, 1636.340],
  ["TopMetal1", 430.080, 1736.340],
  ["TopMetal1", 430.080, 1836.340],
  ["TopMetal1", 530.080, 36.340],
  ["TopMetal1", 530.080, 136.340],
  ["TopMetal1", 530.080, 236.340],
  ["TopMetal1", 530.080, 336.340],
  ["TopMetal1", 530.080, 436.340],
  ["TopMetal1", 530.080, 536.340],
  ["TopMetal1", 530.080, 636.340],
  ["TopMetal1", 530.080, 736.340],
  ["TopMetal1", 530.080, 836.340],
  ["TopMetal1", 530.080, 936.340],
  ["TopMetal1", 530.080, 1036.340],
  ["TopMetal1", 530.080, 1136.340],
  ["TopMetal1", 530.080, 1236.340],
  ["TopMetal1", 530.080, 1336.340],
  ["TopMetal1", 530.080, 1436.340],
  ["TopMetal1", 530.080, 1536.340],
  ["TopMetal1", 530.080, 1636.340],
  ["TopMetal1", 530.080, 1736.340],
  ["TopMetal1", 530.080, 1836.340],
  ["TopMetal1", 630.080, 36.340],
  ["TopMetal1", 630.080, 136.340],
  ["TopMetal1", 630.080, 236.340],
  ["TopMetal1", 630.080, 336.340],
  ["TopMetal1", 630.080, 436.340],
  ["TopMetal1", 630.080, 536.340],
  ["TopMetal1", 630.080, 636.340],
  ["TopMetal1", 630.080, 736.340],
  ["TopMetal1", 630.080, 836.340],
  ["TopMetal1", 630.080, 936.340],
  ["TopMetal1", 630.080, 1036.340],
  ["TopMetal1", 630.080, 1136.340],
  ["TopMetal1", 630.080, 1236.340],
  ["TopMetal1", 630.080, 1336.340],
  ["TopMetal1", 630.080, 1436.340],
  ["TopMetal1", 630.080, 1536.340],
  ["TopMetal1", 630.080, 1636.340],
  ["TopMetal1", 630.080, 1736.340],
  ["TopMetal1", 630.080, 1836.340],
  ["TopMetal1", 730.080, 36.340],
  ["TopMetal1", 730.080, 136.340],
  ["TopMetal1", 730.080, 236.340],
  ["TopMetal1", 730.080, 336.340],
  ["TopMetal1", 730.080, 436.340],
  ["TopMetal1", 730.080, 536.340],
  ["TopMetal1", 730.080, 636.340],
  ["TopMetal1", 730.080, 736.340],
  ["TopMetal1", 730.080, 836.340],
  ["TopMetal1", 730.080, 936.340],
  ["TopMetal1", 730.080, 1036.340],
  ["TopMetal1", 730.080, 1136.340],
  ["TopMetal1", 730.080, 1236.340],
  ["TopMetal1", 730.080, 1336.340],
  ["TopMetal1", 730.080, 1436.340],
  ["TopMetal1", 730.080, 1536.340],
  ["TopMetal1", 730.080, 1636.340],
  ["TopMetal1", 730.080, 1736.340],
  ["TopMetal1", 730.080, 1836.340],
  ["TopMetal1", 830.080, 36.340],
  ["TopMetal1", 830.080, 136.340],
  ["TopMetal1", 830.080, 236.340],
  ["TopMetal1", 830.080, 336.340],
  ["TopMetal1", 830.080, 436.340],
  ["TopMetal1", 830.080, 536.340],
  ["TopMetal1", 830.080, 636.340],
  ["TopMetal1", 830.080, 736.340],
  ["TopMetal1", 830.080, 836.340],
  ["TopMetal1", 830.080, 936.340],
  ["TopMetal1", 830.080, 1036.340],
  ["TopMetal1", 830.080, 1136.340],
  ["TopMetal1", 830.080, 1236.340],
  ["TopMetal1", 830.080, 1336.340],
  ["TopMetal1", 830.080, 1436.340],
  ["TopMetal1", 830.080, 1536.340],
  ["TopMetal1", 830.080, 1636.340],
  ["TopMetal1", 830.080, 1736.340],
  ["TopMetal1", 830.080, 1836.340],
  ["TopMetal1", 930.080, 36.340],
  ["TopMetal1", 930.080, 136.340],
  ["TopMetal1", 930.080, 236.340],
  ["TopMetal1", 930.080, 336.340],
  ["TopMetal1", 930.080, 436.340],
  ["TopMetal1", 930.080, 536.340],
  ["TopMetal1", 930.080, 636.340],
  ["TopMetal1", 930.080, 736.340],
  ["TopMetal1", 930.080, 836.340],
  ["TopMetal1", 930.080, 936.340],
  ["TopMetal1", 930.080, 1036.340],
  ["TopMetal1", 930.080, 1136.340],
  ["TopMetal1", 930.080, 1236.340],
  ["TopMetal1", 930.080, 1336.340],
  ["TopMetal1", 930.080, 1436.340],
  ["TopMetal1", 930.080, 1536.340],
  ["TopMetal1", 930.080, 1636.340],
  ["TopMetal1", 930.080, 1736.340],
  ["TopMetal1", 930.080, 1836.340],
  ["TopMetal1", 1030.080, 36.340],
  ["TopMetal1", 1030.080, 136.340],
  ["TopMetal1", 1030.080, 236.340],
  ["TopMetal1", 1030.080, 336.340],
  ["TopMetal1", 1030.080, 436.340],
  ["TopMetal1", 1030.080, 536.340],
  ["TopMetal1", 1030.080, 636.340],
  ["TopMetal1", 1030.080, 736.340],
  ["TopMetal1", 1030.080, 836.340],
  ["TopMetal1", 1030.080, 936.340],
  ["TopMetal1", 1030.080, 1036.340],
  ["TopMetal1", 1030.080, 1136.340],
  ["TopMetal1", 1030.080, 1236.340],
  ["TopMetal1", 1030.080, 1336.340],
  ["TopMetal1", 1030.080, 1436.340],
  ["TopMetal1", 1030.080, 1536.340],
  ["TopMetal1", 1030.080, 1636.340],
  ["TopMetal1", 1030.080, 1736.340],
  ["TopMetal1", 1030.080, 1836.340],
  ["TopMetal1", 1130.080, 36.340],
  ["TopMetal1", 1130.080, 136.340],
  ["TopMetal1", 1130.080, 236.340],
  ["TopMetal1", 1130.080, 336.340],
  ["TopMetal1", 1130.080, 436.340],
  ["TopMetal1", 1130.080, 536.340],
  ["TopMetal1", 1130.080, 636.340],
  ["TopMetal1", 1130.080, 736.340],
  ["TopMetal1", 1130.080, 836.340],
  ["TopMetal1", 1130.080, 936.340],
  ["TopMetal1", 1130.080, 1036.340],
  ["TopMetal1", 1130.080, 1136.340],
  ["TopMetal1", 1130.080, 1236.340],
  ["TopMetal1", 1130.080, 1336.340],
  ["TopMetal1", 1130.080, 1436.340],
  ["TopMetal1", 1130.080, 1536.340],
  ["TopMetal1", 1130.080, 1636.340],
  ["TopMetal1", 1130.080, 1736.340],
  ["TopMetal1", 1130.080, 1836.340],
  ["TopMetal1", 1230.080, 36.340],
  ["TopMetal1", 1230.080, 136.340],
  ["TopMetal1", 1230.080, 236.340],
  ["TopMetal1", 1230.080, 336.340],
  ["TopMetal1", 1230.080, 436.340],
  ["TopMetal1", 1230.080, 536.340],
  ["TopMetal1", 1230.080, 636.340],
  ["TopMetal1", 1230.080, 736.340],
  ["TopMetal1", 1230.080, 836.340],
  ["TopMetal1", 1230.080, 936.340],
  ["TopMetal1", 1230.080, 1036.340],
  ["TopMetal1", 1230.080, 1136.340],
  ["TopMetal1", 1230.080, 1236.340],
  ["TopMetal1", 1230.080, 1336.340],
  ["TopMetal1", 1230.080, 1436.340],
  ["TopMetal1", 1230.080, 1536.340],
  ["TopMetal1", 1230.080, 1636.340],
  ["TopMetal1", 1230.080, 1736.340],
  ["TopMetal1", 1230.080, 1836.340],
  ["TopMetal1", 1330.080, 36.340],
  ["TopMetal1", 1330.080, 136.340],
  ["TopMetal1", 1330.080, 236.340],
  ["TopMetal1", 1330.080, 336.340],
  ["TopMetal1", 1330.080, 436.340],
  ["TopMetal1", 1330.080, 536.340],
  ["TopMetal1", 1330.080, 636.340],
  ["TopMetal1", 1330.080, 736.340],
  ["TopMetal1", 1330.080, 836.340],
  ["TopMetal1", 1330.080, 936.340],
  ["TopMetal1", 1330.080, 1036.340],
  ["TopMetal1", 1330.080, 1136.340],
  ["TopMetal1", 1330.080, 1236.340],
  ["TopMetal1", 1330.080, 1336.340],
  ["TopMetal1", 1330.080, 1436.340],
  ["TopMetal1", 1330.080, 1536.340],
  ["TopMetal1", 1330.080, 1636.340],
  ["TopMetal1", 1330.080, 1736.340],
  ["TopMetal1", 1330.080, 1836.340],
  ["TopMetal1", 1430.080, 36.340],
  ["TopMetal1", 1430.080, 136.340],
  ["TopMetal1", 1430.080, 236.340],
  ["TopMetal1", 1430.080, 336.340],
  ["TopMetal1", 1430.080, 436.340],
  ["TopMetal1", 1430.080, 536.340],
  ["TopMetal1", 1430.080, 636.340],
  ["TopMetal1", 1430.080, 736.340],
  ["TopMetal1", 1430.080, 836.340],
  ["TopMetal1", 1430.080, 936.340],
  ["TopMetal1", 1430.080, 1036.340],
  ["TopMetal1", 1430.080, 1136.340],
  ["TopMetal1", 1430.080, 1236.340],
  ["TopMetal1", 1430.080, 1336.340],
  ["TopMetal1", 1430.080, 1436.340],
  ["TopMetal1", 1430.080, 1536.340],
  ["TopMetal1", 1430.080, 1636.340],
  ["TopMetal1", 1430.080, 1736.340],
  ["TopMetal1", 1430.080, 1836.340],
  ["TopMetal1", 1530.080, 36.340],
  ["TopMetal1", 1530.080, 136.340],
  ["TopMetal1", 1530.080, 236.340],
  ["TopMetal1", 1530.080, 336.340],
  ["TopMetal1", 1530.080, 436.340],
  ["TopMetal1", 1530.080, 536.340],
  ["TopMetal1", 1530.080, 636.340],
  ["TopMetal1", 1530.080, 736.340],
  ["TopMetal1", 1530.080, 836.340],
  ["TopMetal1", 1530.080, 936.340],
  ["TopMetal1", 1530.080, 1036.340],
  ["TopMetal1", 1530.080, 1136.340],
  ["TopMetal1", 1530.080, 1236.340],
  ["TopMetal1", 1530.080, 1336.340],
  ["TopMetal1", 1530.080, 1436.340],
  ["TopMetal1", 1530.080, 1536.340],
  ["TopMetal1", 1530.080, 1636.340],
  ["TopMetal1", 1530.080, 1736.340],
  ["TopMetal1", 1530.080, 1836.340],
  ["TopMetal1", 1630.080, 36.340],
  ["TopMetal1", 1630.080, 136.340],
  ["TopMetal1", 1630.080, 236.340],
  ["TopMetal1", 1630.080, 336.340],
  ["TopMetal1", 1630.080, 436.340],
  ["TopMetal1", 1630.080, 536.340],
  ["TopMetal1", 1630.080, 636.340],
  ["TopMetal1", 1630.080, 736.340],
  ["TopMetal1", 1630.080, 836.340],
  ["TopMetal1", 1630.080, 936.340],
  ["TopMetal1", 1630.080, 1036.340],
  ["TopMetal1", 1630.080, 1136.340],
  ["TopMetal1", 1630.080, 1236.340],
  ["TopMetal1", 1630.080, 1336.340],
  ["TopMetal1", 1630.080, 1436.340],
  ["TopMetal1", 1630.080, 1536.340],
  ["TopMetal1", 1630.080, 1636.340],
  ["TopMetal1", 1630.080, 1736.340],
  ["TopMetal1", 1630.080, 1836.340],
  ["TopMetal1", 1730.080, 36.340],
  ["TopMetal1", 1730.080, 136.340],
  ["TopMetal1", 1730.080, 236.340],
  ["TopMetal1", 1730.080, 336.340],
  ["TopMetal1", 1730.080, 436.340],
  ["TopMetal1", 1730.080, 536.340],
  ["TopMetal1", 1730.080, 636.340],
  ["TopMetal1", 1730.080, 736.340],
  ["TopMetal1", 1730.080, 836.340],
  ["TopMetal1", 1730.080, 936.340],
  ["TopMetal1", 1730.080, 1036.340],
  ["TopMetal1", 1730.080, 1136.340],
  ["TopMetal1", 1730.080, 1236.340],
  ["TopMetal1", 1730.080, 1336.340],
  ["TopMetal1", 1730.080, 1436.340],
  ["TopMetal1", 1730.080, 1536.340],
  ["TopMetal1", 1730.080, 1636.340],
  ["TopMetal1", 1730.080, 1736.340],
  ["TopMetal1", 1730.080, 1836.340],
  ["TopMetal1", 1830.080, 36.340],
  ["TopMetal1", 1830.080, 136.340],
  ["TopMetal1", 1830.080, 236.340],
  ["TopMetal1", 1830.080, 336.340],
  ["TopMetal1", 1830.080, 436.340],
  ["TopMetal1", 1830.080, 536.340],
  ["TopMetal1", 1830.080, 636.340],
  ["TopMetal1", 1830.080, 736.340],
  ["TopMetal1", 1830.080, 836.340],
  ["TopMetal1", 1830.080, 936.340],
  ["TopMetal1", 1830.080, 1036.340],
  ["TopMetal1", 1830.080, 1136.340],
  ["TopMetal1", 1830.080, 1236.340],
  ["TopMetal1", 1830.080, 1336.340],
  ["TopMetal1", 1830.080, 1436.340],
  ["TopMetal1", 1830.080, 1536.340],
  ["TopMetal1", 1830.080, 1636.340],
  ["TopMetal1", 1830.080, 1736.340],
  ["TopMetal1", 1830.080, 1836.340],
  ["TopMetal1", 1930.080, 36.340],
  ["TopMetal1", 1930.080, 136.340],
  ["TopMetal1", 1930.080, 236.340],
  ["TopMetal1", 1930.080, 336.340],
  ["TopMetal1", 1930.080, 436.340],
  ["TopMetal1", 1930.080, 536.340],
  ["TopMetal1", 1930.080, 636.340],
  ["TopMetal1", 1930.080, 736.340],
  ["TopMetal1", 1930.080, 836.340],
  ["TopMetal1", 1930.080, 936.340],
  ["TopMetal1", 1930.080, 1036.340],
  ["TopMetal1", 1930.080, 1136.340],
  ["TopMetal1", 1930.080, 1236.340],
  ["TopMetal1", 1930.080, 1336.340],
  ["TopMetal1", 1930.080, 1436.340],
  ["TopMetal1", 1930.080, 1536.340],
  ["TopMetal1", 1930.080, 1636.340],
  ["TopMetal1", 1930.080, 1736.340],
  ["TopMetal1", 1930.080, 1836.340],
  ["TopMetal1", 2030.080, 36.340],
  ["TopMetal1", 2030.080, 136.340],
  ["TopMetal1", 2030.080, 236.340],
  ["TopMetal1", 2030.080, 336.340],
  ["TopMetal1", 2030.080, 436.340],
  ["TopMetal1", 2030.080, 536.340],
  ["TopMetal1", 2030.080, 636.340],
  ["TopMetal1", 2030.080, 736.340],
  ["TopMetal1", 2030.080, 836.340],
  ["TopMetal1", 2030.080, 936.340],
  ["TopMetal1", 2030.080, 1036.340],
  ["TopMetal1", 2030.080, 1136.340],
  ["TopMetal1", 2030.080, 1236.340],
  ["TopMetal1", 2030.080, 1336.340],
  ["TopMetal1", 2030.080, 1436.340],
  ["TopMetal1", 2030.080, 1536.340],
  ["TopMetal1", 2030.080, 1636.340],
  ["TopMetal1", 2030.080, 1736.340],
  ["TopMetal1", 2030.080, 1836.340],
  ["TopMetal1", 2130.080, 36.340],
  ["TopMetal1", 2130.080, 136.340],
  ["TopMetal1", 2130.080, 236.340],
  ["TopMetal1", 2130.080, 336.340],
  ["TopMetal1", 2130.080, 436.340],
  ["TopMetal1", 2130.080, 536.340],
  ["TopMetal1", 2130.080, 636.340],
  ["TopMetal1", 2130.080, 736.340],
  ["TopMetal1", 2130.080, 836.340],
  ["TopMetal1", 2130.080, 936.340],
  ["TopMetal1", 2130.080, 1036.340],
  ["TopMetal1", 2130.080, 1136.340],
  ["TopMetal1", 2130.080, 1236.340],
  ["TopMetal1", 2130.080, 1336.340],
  ["TopMetal1", 2130.080, 1436.340],
  ["TopMetal1", 2130.080, 1536.340],
  ["TopMetal1", 2130.080, 1636.340],
  ["TopMetal1", 2130.080, 1736.340],
  ["TopMetal1", 2130.080, 1836.340],
  ["TopMetal1", 2230.080, 36.340],
  ["TopMetal1", 2230.080, 136.340],
  ["TopMetal1", 2230.080, 236.340],
  ["TopMetal1", 2230.080, 336.340],
  ["TopMetal1", 2230.080, 436.340],
  ["TopMetal1", 2230.080, 536.340],
  ["TopMetal1", 2230.080, 636.340],
  ["TopMetal1", 2230.080, 736.340],
  ["TopMetal1", 2230.080, 836.340],
  ["TopMetal1", 2230.080, 936.340],
  ["TopMetal1", 2230.080, 1036.340],
  ["TopMetal1", 2230.080, 1136.340],
  ["TopMetal1", 2230.080, 1236.340],
  ["TopMetal1", 2230.080, 1336.340],
  ["TopMetal1", 2230.080, 1436.340],
  ["TopMetal1", 2230.080, 1536.340],
  ["TopMetal1", 2230.080, 1636.340],
  ["TopMetal1", 2230.080, 1736.340],
  ["TopMetal1", 2230.080, 1836.340],
  ["TopMetal1", 2330.080, 36.340],
  ["TopMetal1", 2330.080, 136.340],
  ["TopMetal1", 2330.080, 236.340],
  ["TopMetal1", 2330.080, 336.340],
  ["TopMetal1", 2330.080, 436.340],
  ["TopMetal1", 2330.080, 536.340],
  ["TopMetal1", 2330.080, 636.340],
  ["TopMetal1", 2330.080, 736.340],
  ["TopMetal1", 2330.080, 836.340],
  ["TopMetal1", 2330.080, 936.340],
  ["TopMetal1", 2330.080, 1036.340],
  ["TopMetal1", 2330.080, 1136.340],
  ["TopMetal1", 2330.080, 1236.340],
  ["TopMetal1", 2330.080, 1336.340],
  ["TopMetal1", 2330.080, 1436.340],
  ["TopMetal1", 2330.080, 1536.340],
  ["TopMetal1", 2330.080, 1636.340],
  ["TopMetal1", 2330.080, 1736.340],
  ["TopMetal1", 2330.080, 1836.340],
  ["TopMetal1", 2430.080, 36.340],
  ["TopMetal1", 2430.080, 136.340],
  ["TopMetal1", 2430.080, 236.340],
  ["TopMetal1", 2430.080, 336.340],
  ["TopMetal1", 2430.080, 436.340],
  ["TopMetal1", 2430.080, 536.340],
  ["TopMetal1", 2430.080, 636.340],
  ["TopMetal1", 2430.080, 736.340],
  ["TopMetal1", 2430.080, 836.340],
  ["TopMetal1", 2430.080, 936.340],
  ["TopMetal1", 2430.080, 1036.340],
  ["TopMetal1", 2430.080, 1136.340],
  ["TopMetal1", 2430.080, 1236.340],
  ["TopMetal1", 2430.080, 1336.340],
  ["TopMetal1", 2430.080, 1436.340],
  ["TopMetal1", 2430.080, 1536.340],
  ["TopMetal1", 2430.080, 1636.340],
  ["TopMetal1", 2430.080, 1736.340],
  ["TopMetal1", 2430.080, 1836.340],
  ["TopMetal1", 2530.080, 36.340],
  ["TopMetal1", 2530.080, 136.340],
  ["TopMetal1", 2530.080, 236.340],
  ["TopMetal1", 2530.080, 336.340],
  ["TopMetal1", 2530.080, 436.340],
  ["TopMetal1", 2530.080, 536.340],
  ["TopMetal1", 2530.080, 636.340],
  ["TopMetal1", 2530.080, 736.340],
  ["TopMetal1", 2530.080, 836.340],
  ["TopMetal1", 2530.080, 936.340],
  ["TopMetal1", 2530.080, 1036.340],
  ["TopMetal1", 2530.080, 1136.340],
  ["TopMetal1", 2530.080, 1236.340],
  ["TopMetal1", 2530.080, 1336.340],
  ["TopMetal1", 2530.080, 1436.340],
  ["TopMetal1", 2530.080, 1536.340],
  ["TopMetal1", 2530.080, 1636.340],
  ["TopMetal1", 2530.080, 1736.340],
  ["TopMetal1", 2530.080, 1836.340],
  ["TopMetal1", 2630.080, 36.340],
  ["TopMetal1", 2630.080, 136.340],
  ["TopMetal1", 2630.080, 236.340],
  ["TopMetal1", 2630.080, 336.340],
  ["TopMetal1", 2630.080, 436.340],
  ["TopMetal1", 2630.080, 536.340],
  ["TopMetal1", 2630.080, 636.340],
  ["TopMetal1", 2630.080, 736.340],
  ["TopMetal1", 2630.080, 836.340],
  ["TopMetal1", 2630.080, 936.340],
  ["TopMetal1", 2630.080, 1036.340],
  ["TopMetal1", 2630.080, 1136.340],
  ["TopMetal1", 2630.080, 1236.340],
  ["TopMetal1", 2630.080, 1336.340],
  ["TopMetal1", 2630.080, 1436.340],
  ["TopMetal1", 2630.080, 1536.340],
  ["TopMetal1", 2630.080, 1636.340],
  ["TopMetal1", 2630.080, 1736.340],
  ["TopMetal1", 2630.080, 1836.340],
  ["TopMetal1", 2730.080, 36.340],
  ["TopMetal1", 2730.080, 136.340],
  ["TopMetal1", 2730.080, 236.340],
  ["TopMetal1", 2730.080, 336.340],
  ["TopMetal1", 2730.080, 436.340],
  ["TopMetal1", 2730.080, 536.340],
  ["TopMetal1", 2730.080, 636.340],
  ["TopMetal1", 2730.080, 736.340],
  ["TopMetal1", 2730.080, 836.340],
  ["TopMetal1", 2730.080, 936.340],
  ["TopMetal1", 2730.080, 1036.340],
  ["TopMetal1", 2730.080, 1136.340],
  ["TopMetal1", 2730.080, 1236.340],
  ["TopMetal1", 2730.080, 1336.340],
  ["TopMetal1", 2730.080, 1436.340],
  ["TopMetal1", 2730.080, 1536.340],
  ["TopMetal1", 2730.080, 1636.340],
  ["TopMetal1", 2730.080, 1736.340],
  ["TopMetal1", 2730.080, 1836.340],
  ["TopMetal1", 2830.080, 36.340],
  ["TopMetal1", 2830.080, 136.340],
  ["TopMetal1", 2830.080, 236.340],
  ["TopMetal1", 2830.080, 336.340],
  ["TopMetal1", 2830.080, 436.340],
  ["TopMetal1", 2830.080, 536.340],
  ["TopMetal1", 2830.080, 636.340],
  ["TopMetal1", 2830.080, 736.340],
  ["TopMetal1", 2830.080, 836.340],
  ["TopMetal1", 2830.080, 936.340],
  ["TopMetal1", 2830.080, 1036.340],
  ["TopMetal1", 2830.080, 1136.340],
  ["TopMetal1", 2830.080, 1236.340],
  ["TopMetal1", 2830.080, 1336.340],
  ["TopMetal1", 2830.080, 1436.340],
  ["TopMetal1", 2830.080, 1536.340],
  ["TopMetal1", 2830.080, 1636.340],
  ["TopMetal1", 2830.080, 1736.340],
  ["TopMetal1", 2830.080, 1836.340],
]
sources.VSS = [
  ["TopMetal1", 80.080, 86.340],
  ["TopMetal1", 80.080, 186.340],
  ["TopMetal1", 80.080, 286.340],
  ["TopMetal1", 80.080, 386.340],
  ["TopMetal1", 80.080, 486.340],
  ["TopMetal1", 80.080, 586.340],
  ["TopMetal1", 80.080, 686.340],
  ["TopMetal1", 80.080, 786.340],
  ["TopMetal1", 80.080, 886.340],
  ["TopMetal1", 80.080, 986.340],
  ["TopMetal1", 80.080, 1086.340],
  ["TopMetal1", 80.080, 1186.340],
  ["TopMetal1", 80.080, 1286.340],
  ["TopMetal1", 80.080, 1386.340],
  ["TopMetal1", 80.080, 1486.340],
  ["TopMetal1", 80.080, 1586.340],
  ["TopMetal1", 80.080, 1686.340],
  ["TopMetal1", 80.080, 1786.340],
  ["TopMetal1", 80.080, 1886.340],
  ["TopMetal1", 180.080, 86.340],
  ["TopMetal1", 180.080, 186.340],
  ["TopMetal1", 180.080, 286.340],
  ["TopMetal1", 180.080, 386.340],
  ["TopMetal1", 180.080, 486.340],
  ["TopMetal1", 180.080, 586.340],
  ["TopMetal1", 180.080, 686.340],
  ["TopMetal1", 180.080, 786.340],
  ["TopMetal1", 180.080, 886.340],
  ["TopMetal1", 180.080, 986.340],
  ["TopMetal1", 180.080, 1086.340],
  ["TopMetal1", 180.080, 1186.340],
  ["TopMetal1", 180.080, 1286.340],
  ["TopMetal1", 180.080, 1386.340],
  ["TopMetal1", 180.080, 1486.340],
  ["TopMetal1", 180.080, 1586.340],
  ["TopMetal1", 180.080, 1686.340],
  ["TopMetal1", 180.080, 1786.340],
  ["TopMetal1", 180.080, 1886.340],
  ["TopMetal1", 280.080, 86.340],
  ["TopMetal1", 280.080, 186.340],
  ["TopMetal1", 280.080, 286.340],
  ["TopMetal1", 280.080, 386.340],
  ["TopMetal1", 280.080, 486.340],
  ["TopMetal1", 280.080, 586.340],
  ["TopMetal1", 280.080, 686.340],
  ["TopMetal1", 280.080, 786.340],
  ["TopMetal1", 280.080, 886.340],
  ["TopMetal1", 280.080, 986.340],
  ["TopMetal1", 280.080, 1086.340],
  ["TopMetal1", 280.080, 1186.340],
  ["TopMetal1", 280.080, 1286.340],
  ["TopMetal1", 280.080, 1386.340],
  ["TopMetal1", 280.080, 1486.340],
  ["TopMetal1", 280.080, 1586.340],
  ["TopMetal1", 280.080, 1686.340],
  ["TopMetal1", 280.080, 1786.340],
  ["TopMetal1", 280.080, 1886.340],
  ["TopMetal1", 380.080, 86.340],
  ["TopMetal1", 380.080, 186.340],
  ["TopMetal1", 380.080, 286.340],
  ["TopMetal1", 380.080, 386.340],
  ["TopMetal1", 380.080, 486.340],
  ["TopMetal1", 380.080, 586.340],
  ["TopMetal1", 380.080, 686.340],
  ["TopMetal1", 380.080, 786.340],
  ["TopMetal1", 380.080, 886.340],
  ["TopMetal1", 380.080, 986.340],
  ["TopMetal1", 380.080, 1086.340],
  ["TopMetal1", 380.080, 1186.340],
  ["TopMetal1", 380.080, 1286.340],
  ["TopMetal1", 380.080, 1386.340],
  ["TopMetal1", 380.080, 1486.340],
  ["TopMetal1", 380.080, 1586.340],
  ["TopMetal1", 380.080, 1686.340],
  ["TopMetal1", 380.080, 1786.340],
  ["TopMetal1", 380.080, 1886.340],
  ["TopMetal1", 480.080, 86.340],
  ["TopMetal1", 480.080, 186.340],
  ["TopMetal1", 480.080, 286.340],
  ["TopMetal1", 480.080, 386.340],
  ["TopMetal1", 480.080, 486.340],
  ["TopMetal1", 480.080, 586.340],
  ["TopMetal1", 480.080, 686.340],
  ["TopMetal1", 480.080, 786.340],
  ["TopMetal1", 480.080, 886.340],
  ["TopMetal1", 480.080, 986.340],
  ["TopMetal1", 480.080, 1086.340],
  ["TopMetal1", 480.080, 1186.340],
  ["TopMetal1", 480.080, 1286.340],
  ["TopMetal1", 480.080, 1386.340],
  ["TopMetal1", 480.080, 1486.340],
  ["TopMetal1", 480.080, 1586.340],
  ["TopMetal1", 480.080, 1686.340],
  ["TopMetal1", 480.080, 1786.340],
  ["TopMetal1", 480.080, 1886.340],
  ["TopMetal1", 580.080, 86.340],
  ["TopMetal1", 580.080, 186.340],
  ["TopMetal1", 580.080, 286.340],
  ["TopMetal1", 580.080, 386.340],
  ["TopMetal1", 580.080, 486.340],
  ["TopMetal1", 580.080, 586.340],
  ["TopMetal1", 580.080, 686.340],
  ["TopMetal1", 580.080, 786.340],
  ["TopMetal1", 580.080, 886.340],
  ["TopMetal1", 580.080, 986.340],
  ["TopMetal1", 580.080, 1086.340],
  ["TopMetal1", 580.080, 1186.340],
  ["TopMetal1", 580.080, 1286.340],
  ["TopMetal1", 580.080, 1386.340],
  ["TopMetal1", 580.080, 1486.340],
  ["TopMetal1", 580.080, 1586.340],
  ["TopMetal1", 580.080, 1686.340],
  ["TopMetal1", 580.080, 1786.340],
  ["TopMetal1", 580.080, 1886.340],
  ["TopMetal1", 680.080, 86.340],
  ["TopMetal1", 680.080, 186.340],
  ["TopMetal1", 680.080, 286.340],
  ["TopMetal1", 680.080, 386.340],
  ["TopMetal1", 680.080, 486.340],
  ["TopMetal1", 680.080, 586.340],
  ["TopMetal1", 680.080, 686.340],
  ["TopMetal1", 680.080, 786.340],
  ["TopMetal1", 680.080, 886.340],
  ["TopMetal1", 680.080, 986.340],
  ["TopMetal1", 680.080, 1086.340],
  ["TopMetal1", 680.080, 1186.340],
  ["TopMetal1", 680.080, 1286.340],
  ["TopMetal1", 680.080, 1386.340],
  ["TopMetal1", 680.080, 1486.340],
  ["TopMetal1", 680.080, 1586.340],
  ["TopMetal1", 680.080, 1686.340],
  ["TopMetal1", 680.080, 1786.340],
  ["TopMetal1", 680.080, 1886.340],
  ["TopMetal1", 780.080, 86.340],
  ["TopMetal1", 780.080, 186.340],
  ["TopMetal1", 780.080, 286.340],
  ["TopMetal1", 780.080, 386.340],
  ["TopMetal1", 780.080, 486.340],
  ["TopMetal1", 780.080, 586.340],
  ["TopMetal1", 780.080, 686.340],
  ["TopMetal1", 780.080, 786.340],
  ["TopMetal1", 780.080, 886.340],
  ["TopMetal1", 780.080, 986.340],
  ["TopMetal1", 780.080, 1086.340],
  ["TopMetal1", 780.080, 1186.340],
  ["TopMetal1", 780.080, 1286.340],
  ["TopMetal1", 780.080, 1386.340],
  ["TopMetal1", 780.080, 1486.340],
  ["TopMetal1", 780.080, 1586.340],
  ["TopMetal1", 780.080, 1686.340],
  ["TopMetal1", 780.080, 1786.340],
  ["TopMetal1", 780.080, 1886.340],
  ["TopMetal1", 880.080, 86.340],
  ["TopMetal1", 880.080, 186.340],
  ["TopMetal1", 880.080, 286.340],
  ["TopMetal1", 880.080, 386.340],
  ["TopMetal1", 880.080, 486.340],
  ["TopMetal1", 880.080, 586.340],
  ["TopMetal1", 880.080, 686.340],
  ["TopMetal1", 880.080, 786.340],
  ["TopMetal1", 880.080, 886.340],
  ["TopMetal1", 880.080, 986.340],
  ["TopMetal1", 880.080, 1086.340],
  ["TopMetal1", 880.080, 1186.340],
  ["TopMetal1", 880.080, 1286.340],
  ["TopMetal1", 880.080, 1386.340],
  ["TopMetal1", 880.080, 1486.340],
  ["TopMetal1", 880.080, 1586.340],
  ["TopMetal1", 880.080, 1686.340],
  ["TopMetal1", 880.080, 1786.340],
  ["TopMetal1", 880.080, 1886.340],
  ["TopMetal1", 980.080, 86.340],
  ["TopMetal1", 980.080, 186.340],
  ["TopMetal1", 980.080, 286.340],
  ["TopMetal1", 980.080, 386.340],
  ["TopMetal1", 980.080, 486.340],
  ["TopMetal1", 980.080, 586.340],
  ["TopMetal1", 980.080, 686.340],
  ["TopMetal1", 980.080, 786.340],
  ["TopMetal1", 980.080, 886.340],
  ["TopMetal1", 980.080, 986.340],
  ["TopMetal1", 980.080, 1086.340],
  ["TopMetal1", 980.080, 1186.340],
  ["TopMetal1", 980.080, 1286.340],
  ["TopMetal1", 980.080, 1386.340],
  ["TopMetal1", 980.080, 1486.340],
  ["TopMetal1", 980.080, 1586.340],
  ["TopMetal1", 980.080, 1686.340],
  ["TopMetal1", 980.080, 1786.340],
  ["TopMetal1", 980.080, 1886.340],
  ["TopMetal1", 1080.080, 86.340],
  ["TopMetal1", 1080.080, 186.340],
  ["TopMetal1", 1080.080, 286.340],
  ["TopMetal1", 1080.080, 386.340],
  ["TopMetal1", 1080.080, 486.340],
  ["TopMetal1", 1080.080, 586.340],
  ["TopMetal1", 1080.080, 686.340],
  ["TopMetal1", 1080.080, 786.340],
  ["TopMetal1", 1080.080, 886.340],
  ["TopMetal1", 1080.080, 986.340],
  ["TopMetal1", 1080.080, 1086.340],
  ["TopMetal1", 1080.080, 1186.340],
  ["TopMetal1", 1080.080, 1286.340],
  ["TopMetal1", 1080.080, 1386.340],
  ["TopMetal1", 1080.080, 1486.340],
  ["TopMetal1", 1080.080, 1586.340],
  ["TopMetal1", 1080.080, 1686.340],
  ["TopMetal1", 1080.080, 1786.340],
  ["TopMetal1", 1080.080, 1886.340],
  ["TopMetal1", 1180.080, 86.340],
  ["TopMetal1", 1180.080, 186.340],
  ["TopMetal1", 1180.080, 286.340],
  ["TopMetal1", 1180.080, 386.340],
  ["TopMetal1", 1180.080, 486.340],
  ["TopMetal1", 1180.080, 586.340],
  ["TopMetal1", 1180.080, 686.340],
  ["TopMetal1", 1180.080, 786.340],
  ["TopMetal1", 1180.080, 886.340],
  ["TopMetal1", 1180.080, 986.340],
  ["TopMetal1", 1180.080, 1086.340],
  ["TopMetal1", 1180.080, 1186.340],
  ["TopMetal1", 1180.080, 1286.340],
  ["TopMetal1", 1180.080, 1386.340],
  ["TopMetal1", 1180.080, 1486.340],
  ["TopMetal1", 1180.080, 1586.340],
  ["TopMetal1", 1180.080, 1686.340],
  ["TopMetal1", 1180.080, 1786.340],
  ["TopMetal1", 1180.080, 1886.340],
  ["TopMetal1", 1280.080, 86.340],
  ["TopMetal1", 1280.080, 186.340],
  ["TopMetal1", 1280.080, 286.340],
  ["TopMetal1", 1280.080, 386.340],
  ["TopMetal1", 1280.080, 486.340],
  ["TopMetal1", 1280.080, 586.340],
  ["TopMetal1", 1280.080, 686.340],
  ["TopMetal1", 1280.080, 786.340],
  ["TopMetal1", 1280.080, 886.340],
  ["TopMetal1", 1280.080, 986.340],
  ["TopMetal1", 1280.080, 1086.340],
  ["TopMetal1", 1280.080, 1186.340],
  ["TopMetal1", 1280.080, 1286.340],
  ["TopMetal1", 1280.080, 1386.340],
  ["TopMetal1", 1280.080, 1486.340],
  ["TopMetal1", 1280.080, 1586.340],
  ["TopMetal1", 1280.080, 1686.340],
  ["TopMetal1", 1280.080, 1786.340],
  ["TopMetal1", 1280.080, 1886.340],
  ["TopMetal1", 1380.080, 86.340],
  ["TopMetal1", 1380.080, 186.340],
  ["TopMetal1", 1380.080, 286.340],
  ["TopMetal1", 1380.080, 386.340],
  ["TopMetal1", 1380.080, 486.340],
  ["TopMetal1", 1380.080, 586.340],
  ["TopMetal1", 1380.080, 686.340],
  ["TopMetal1", 1380.080, 786.340],
  ["TopMetal1", 1380.080, 886.340],
  ["TopMetal1", 1380.080, 986.340],
  ["TopMetal1", 1380.080, 1086.340],
  ["TopMetal1", 1380.080, 1186.340],
  ["TopMetal1", 1380.080, 1286.340],
  ["TopMetal1", 1380.080, 1386.340],
  ["TopMetal1", 1380.080, 1486.340],
  ["TopMetal1", 1380.080, 1586.340],
  ["TopMetal1", 1380.080, 1686.340],
  ["TopMetal1", 1380.080, 1786.340],
  ["TopMetal1", 1380.080, 1886.340],
  ["TopMetal1", 1480.080, 86.340],
  ["TopMetal1", 1480.080, 186.340],
  ["TopMetal1", 1480.080, 286.340],
  ["TopMetal1", 1480.080, 386.340],
  ["TopMetal1", 1480.080, 486.340],
  ["TopMetal1", 1480.080, 586.340],
  ["TopMetal1", 1480.080, 686.340],
  ["TopMetal1", 1480.080, 786.340],
  ["TopMetal1", 1480.080, 886.340],
  ["TopMetal1", 1480.080, 986.340],
  ["TopMetal1", 1480.080, 1086.340],
  ["TopMetal1", 1480.080, 1186.340],
  ["TopMetal1", 1480.080, 1286.340],
  ["TopMetal1", 1480.080, 1386.340],
  ["TopMetal1", 1480.080, 1486.340],
  ["TopMetal1", 1480.080, 1586.340],
  ["TopMetal1", 1480.080, 1686.340],
  ["TopMetal1", 1480.080, 1786.340],
  ["TopMetal1", 1480.080, 1886.340],
  ["TopMetal1", 1580.080, 86.340],
  ["TopMetal1", 1580.080, 186.340],
  ["TopMetal1", 1580.080, 286.340],
  ["TopMetal1", 1580.080, 386.340],
  ["TopMetal1", 1580.080, 486.340],
  ["TopMetal1", 1580.080, 586.340],
  ["TopMetal1", 1580.080, 686.340],
  ["TopMetal1", 1580.080, 786.340],
  ["TopMetal1", 1580.080, 886.340],
  ["TopMetal1", 1580.080, 986.340],
  ["TopMetal1", 1580.080, 1086.340],
  ["TopMetal1", 1580.080, 1186.340],
  ["TopMetal1", 1580.080, 1286.340],
  ["TopMetal1", 1580.080, 1386.340],
  ["TopMetal1", 1580.080, 1486.340],
  ["TopMetal1", 1580.080, 1586.340],
  ["TopMetal1", 1580.080, 1686.340],
  ["TopMetal1", 1580.080, 1786.340],
  ["TopMetal1", 1580.080, 1886.340],
  ["TopMetal1", 1680.080, 86.340],
  ["TopMetal1", 1680.080, 186.340],
  ["TopMetal1", 1680.080, 286.340],
  ["TopMetal1", 1680.080, 386.340],
  ["TopMetal1", 1680.080, 486.340],
  ["TopMetal1", 1680.080, 586.340],
  ["TopMetal1", 1680.080, 686.340],
  ["TopMetal1", 1680.080, 786.340],
  ["TopMetal1", 1680.080, 886.340],
  ["TopMetal1", 1680.080, 986.340],
  ["TopMetal1", 1680.080, 1086.340],
  ["TopMetal1", 1680.080, 1186.340],
  ["TopMetal1", 1680.080, 1286.340],
  ["TopMetal1", 1680.080, 1386.340],
  ["TopMetal1", 1680.080, 1486.340],
  ["TopMetal1", 1680.080, 1586.340],
  ["TopMetal1", 1680.080, 1686.340],
  ["TopMetal1", 1680.080, 1786.340],
  ["TopMetal1", 1680.080, 1886.340],
  ["TopMetal1", 1780.080, 86.340],
  ["TopMetal1", 1780.080, 186.340],
  ["TopMetal1", 1780.080, 286.340],
  ["TopMetal1", 1780.080, 386.340],
  ["TopMetal1", 1780.080, 486.340],
  ["TopMetal1", 1780.080, 586.340],
  ["TopMetal1", 1780.080, 686.340],
  ["TopMetal1", 1780.080, 786.340],
  ["TopMetal1", 1780.080, 886.340],
  ["TopMetal1", 1780.080, 986.340],
  ["TopMetal1", 1780.080, 1086.340],
  ["TopMetal1", 1780.080, 1186.340],
  ["TopMetal1", 1780.080, 1286.340],
  ["TopMetal1", 1780.080, 1386.340],
  ["TopMetal1", 1780.080, 1486.340],
  ["TopMetal1", 1780.080, 1586.340],
  ["TopMetal1", 1780.080, 1686.340],
  ["TopMetal1", 1780.080, 1786.340],
  ["TopMetal1", 1780.080, 1886.340],
  ["TopMetal1", 1880.080, 86.340],
  ["TopMetal1", 1880.080, 186.340],
  ["TopMetal1", 1880.080, 286.340],
  ["TopMetal1", 1880.080, 386.340],
  ["TopMetal1", 1880.080, 486.340],
  ["TopMetal1", 1880.080, 586.340],
  ["TopMetal1", 1880.080, 686.340],
  ["TopMetal1", 1880.080, 786.340],
  ["TopMetal1", 1880.080, 886.340],
  ["TopMetal1", 1880.080, 986.340],
  ["TopMetal1", 1880.080, 1086.340],
  ["TopMetal1", 1880.080, 1186.340],
  ["TopMetal1", 1880.080, 1286.340],
  ["TopMetal1", 1880.080, 1386.340],
  ["TopMetal1", 1880.080, 1486.340],
  ["TopMetal1", 1880.080, 1586.340],
  ["TopMetal1", 1880.080, 1686.340],
  ["TopMetal1", 1880.080, 1786.340],
  ["TopMetal1", 1880.080, 1886.340],
  ["TopMetal1", 1980.080, 86.340],
  ["TopMetal1", 1980.080, 186.340],
  ["TopMetal1", 1980.080, 286.340],
  ["TopMetal1", 1980.080, 386.340],
  ["TopMetal1", 1980.080, 486.340],
  ["TopMetal1", 1980.080, 586.340],
  ["TopMetal1", 1980.080, 686.340],
  ["TopMetal1", 1980.080, 786.340],
  ["TopMetal1", 1980.080, 886.340],
  ["TopMetal1", 1980.080, 986.340],
  ["TopMetal1", 1980.080, 1086.340],
  ["TopMetal1", 1980.080, 1186.340],
  ["TopMetal1", 1980.080, 1286.340],
  ["TopMetal1", 1980.080, 1386.340],
  ["TopMetal1", 1980.080, 1486.340],
  ["TopMetal1", 1980.080, 1586.340],
  ["TopMetal1", 1980.080, 1686.340],
  ["TopMetal1", 1980.080, 1786.340],
  ["TopMetal1", 1980.080, 1886.340],
  ["TopMetal1", 2080.080, 86.340],
  ["TopMetal1", 2080.080, 186.340],
  ["TopMetal1", 2080.080, 286.340],
  ["TopMetal1", 2080.080, 386.340],
  ["TopMetal1", 2080.080, 486.340],
  ["TopMetal1", 2080.080, 586.340],
  ["TopMetal1", 2080.080, 686.340],
  ["TopMetal1", 2080.080, 786.340],
  ["TopMetal1", 2080.080, 886.340],
  ["TopMetal1", 2080.080, 986.340],
  ["TopMetal1", 2080.080, 1086.340],
  ["TopMetal1", 2080.080, 1186.340],
  ["TopMetal1", 2080.080, 1286.340],
  ["TopMetal1", 2080.080, 1386.340],
  ["TopMetal1", 2080.080, 1486.340],
  ["TopMetal1", 2080.080, 1586.340],
  ["TopMetal1", 2080.080, 1686.340],
  ["TopMetal1", 2080.080, 1786.340],
  ["TopMetal1", 2080.080, 1886.340],
  ["TopMetal1", 2180.080, 86.340],
  ["TopMetal1", 2180.080, 186.340],
  ["TopMetal1", 2180.080, 286.340],
  ["TopMetal1", 2180.080, 386.340],
  ["TopMetal1", 2180.080, 486.340],
  ["TopMetal1", 2180.080, 586.340],
  ["TopMetal1", 2180.080, 686.340],
  ["TopMetal1", 2180.080, 786.340],
  ["TopMetal1", 2180.080, 886.340],
  ["TopMetal1", 2180.080, 986.340],
  ["TopMetal1", 2180.080, 1086.340],
  ["TopMetal1", 2180.080, 1186.340],
  ["TopMetal1", 2180.080, 1286.340],
  ["TopMetal1", 2180.080, 1386.340],
  ["TopMetal1", 2180.080, 1486.340],
  ["TopMetal1", 2180.080, 1586.340],
  ["TopMetal1", 2180.080, 1686.340],
  ["TopMetal1", 2180.080, 1786.340],
  ["TopMetal1", 2180.080, 1886.340],
  ["TopMetal1", 2280.080, 86.340],
  ["TopMetal1", 2280.080, 186.340],
  ["TopMetal1", 2280.080, 286.340],
  ["TopMetal1", 2280.080, 386.340],
  ["TopMetal1", 2280.080, 486.340],
  ["TopMetal1", 2280.080, 586.340],
  ["TopMetal1", 2280.080, 686.340],
  ["TopMetal1", 2280.080, 786.340],
  ["TopMetal1", 2280.080, 886.340],
  ["TopMetal1", 2280.080, 986.340],
  ["TopMetal1", 2280.080, 1086.340],
  ["TopMetal1", 2280.080, 1186.340],
  ["TopMetal1", 2280.080, 1286.340],
  ["TopMetal1", 2280.080, 1386.340],
  ["TopMetal1", 2280.080, 1486.340],
  ["TopMetal1", 2280.080, 1586.340],
  ["TopMetal1", 2280.080, 1686.340],
  ["TopMetal1", 2280.080, 1786.340],
  ["TopMetal1", 2280.080, 1886.340],
  ["TopMetal1", 2380.080, 86.340],
  ["TopMetal1", 2380.080, 186.340],
  ["TopMetal1", 2380.080, 286.340],
  ["TopMetal1", 2380.080, 386.340],
  ["TopMetal1", 2380.080, 486.340],
  ["TopMetal1", 2380.080, 586.340],
  ["TopMetal1", 2380.080, 686.340],
  ["TopMetal1", 2380.080, 786.340],
  ["TopMetal1", 2380.080, 886.340],
  ["TopMetal1", 2380.080, 986.340],
  ["TopMetal1", 2380.080, 1086.340],
  ["TopMetal1", 2380.080, 1186.340],
  ["TopMetal1", 2380.080, 1286.340],
  ["TopMetal1", 2380.080, 1386.340],
  ["TopMetal1", 2380.080, 1486.340],
  ["TopMetal1", 2380.080, 1586.340],
  ["TopMetal1", 2380.080, 1686.340],
  ["TopMetal1", 2380.080, 1786.340],
  ["TopMetal1", 2380.080, 1886.340],
  ["TopMetal1", 2480.080, 86.340],
  ["TopMetal1", 2480.080, 186.340],
  ["TopMetal1", 2480.080, 286.340],
  ["TopMetal1", 2480.080, 386.340],
  ["TopMetal1", 2480.080, 486.340],
  ["TopMetal1", 2480.080, 586.340],
  ["TopMetal1", 2480.080, 686.340],
  ["TopMetal1", 2480.080, 786.340],
  ["TopMetal1", 2480.080, 886.340],
  ["TopMetal1", 2480.080, 986.340],
  ["TopMetal1", 2480.080, 1086.340],
  ["TopMetal1", 2480.080, 1186.340],
  ["TopMetal1", 2480.080, 1286.340],
  ["TopMetal1", 2480.080, 1386.340],
  ["TopMetal1", 2480.080, 1486.340],
  ["TopMetal1", 2480.080, 1586.340],
  ["TopMetal1", 2480.080, 1686.340],
  ["TopMetal1", 2480.080, 1786.340],
  ["TopMetal1", 2480.080, 1886.340],
  ["TopMetal1", 2580.080, 86.340],
  ["TopMetal1", 2580.080, 186.340],
  ["TopMetal1", 2580.080, 286.340],
  ["TopMetal1", 2580.080, 386.340],
  ["TopMetal1", 2580.080, 486.340],
  ["TopMetal1", 2580.080, 586.340],
  ["TopMetal1", 2580.080, 686.340],
  ["TopMetal1", 2580.080, 786.340],
  ["TopMetal1", 2580.080, 886.340],
  ["TopMetal1", 2580.080, 986.340],
  ["TopMetal1", 2580.080, 1086.340],
  ["TopMetal1", 2580.080, 1186.340],
  ["TopMetal1", 2580.080, 1286.340],
  ["TopMetal1", 2580.080, 1386.340],
  ["TopMetal1", 2580.080, 1486.340],
  ["TopMetal1", 2580.080, 1586.340],
  ["TopMetal1", 2580.080, 1686.340],
  ["TopMetal1", 2580.080, 1786.340],
  ["TopMetal1", 2580.080, 1886.340],
  ["TopMetal1", 2680.080, 86.340],
  ["TopMetal1", 2680.080, 186.340],
  ["TopMetal1", 2680.080, 286.340],
  ["TopMetal1", 2680.080, 386.340],
  ["TopMetal1", 2680.080, 486.340],
  ["TopMetal1", 2680.080, 586.340],
  ["TopMetal1", 2680.080, 686.340],
  ["TopMetal1", 2680.080, 786.340],
  ["TopMetal1", 2680.080, 886.340],
  ["TopMetal1", 2680.080, 986.340],
  ["TopMetal1", 2680.080, 1086.340],
  ["TopMetal1", 2680.080, 1186.340],
  ["TopMetal1", 2680.080, 1286.340],
  ["TopMetal1", 2680.080, 1386.340],
  ["TopMetal1", 2680.080, 1486.340],
  ["TopMetal1", 2680.080, 1586.340],
  ["TopMetal1", 2680.080, 1686.340],
  ["TopMetal1", 2680.080, 1786.340],
  ["TopMetal1", 2680.080, 1886.340],
  ["TopMetal1", 2780.080, 86.340],
  ["TopMetal1", 2780.080, 186.340],
  ["TopMetal1", 2780.080, 286.340],
  ["TopMetal1", 2780.080, 386.340],
  ["TopMetal1", 2780.080, 486.340],
  ["TopMetal1", 2780.080, 586.340],
  ["TopMetal1", 2780.080, 686.340],
  ["TopMetal1", 2780.080, 786.340],
  ["TopMetal1", 2780.080, 886.340],
  ["TopMetal1", 2780.080, 986.340],
  ["TopMetal1", 2780.080, 1086.340],
  ["TopMetal1", 2780.080, 1186.340],
  ["TopMetal1", 2780.080, 1286.340],
  ["TopMetal1", 2780.080, 1386.340],
  ["TopMetal1", 2780.080, 1486.340],
  ["TopMetal1", 2780.080, 1586.340],
  ["TopMetal1", 2780.080, 1686.340],
  ["TopMetal1", 2780.080, 1786.340],
  ["TopMetal1", 2780.080, 1886.340],
  ["TopMetal1", 2880.080, 86.340],
  ["TopMetal1", 2880.080, 186.340],
  ["TopMetal1", 2880.080, 286.340],
  ["TopMetal1", 2880.080, 386.340],
  ["TopMetal1", 2880.080, 486.340],
  ["TopMetal1", 2880.080, 586.340],
  ["TopMetal1", 2880.080, 686.340],
  ["TopMetal1", 2880.080, 786.340],
  ["TopMetal1", 2880.080, 886.340],
  ["TopMetal1", 2880.080, 986.340],
  ["TopMetal1", 2880.080, 1086.340],
  ["TopMetal1", 2880.080, 1186.340],
  ["TopMetal1", 2880.080, 1286.340],
  ["TopMetal1", 2880.080, 1386.340],
  ["TopMetal1", 2880.080, 1486.340],
  ["TopMetal1", 2880.080, 1586.340],
  ["TopMetal1", 2880.080, 1686.340],
  ["TopMetal1", 2880.080, 1786.340],
  ["TopMetal1", 2880.080, 1886.340],
]
