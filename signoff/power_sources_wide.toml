# written by scripts/power_sources.tcl from the power grid; do not edit
[power]
sources.VDD = [
    ["TopMetal1", 2260.84, 61.74],
    ["TopMetal1", 2260.84, 162.54],
    ["TopMetal1", 2260.84, 263.34],
    ["TopMetal1", 2260.84, 364.14],
    ["TopMetal1", 2260.84, 464.94],
    ["TopMetal1", 2260.84, 565.74],
    ["TopMetal1", 2260.84, 666.54],
    ["TopMetal1", 2260.84, 767.34],
    ["TopMetal1", 2260.84, 868.14],
    ["TopMetal1", 2260.84, 968.94],
    ["TopMetal1", 2260.84, 1069.74],
    ["TopMetal1", 2260.84, 1170.54],
    ["TopMetal1", 2260.84, 1271.34],
    ["TopMetal1", 2260.84, 1372.14],
    ["TopMetal1", 2260.84, 1472.94],
    ["TopMetal1", 2160.04, 61.74],
    ["TopMetal1", 2160.04, 162.54],
    ["TopMetal1", 2160.04, 263.34],
    ["TopMetal1", 2160.04, 364.14],
    ["TopMetal1", 2160.04, 464.94],
    ["TopMetal1", 2160.04, 565.74],
    ["TopMetal1", 2160.04, 666.54],
    ["TopMetal1", 2160.04, 767.34],
    ["TopMetal1", 2160.04, 868.14],
    ["TopMetal1", 2160.04, 968.94],
    ["TopMetal1", 2160.04, 1069.74],
    ["TopMetal1", 2160.04, 1170.54],
    ["TopMetal1", 2160.04, 1271.34],
    ["TopMetal1", 2160.04, 1372.14],
    ["TopMetal1", 2160.04, 1472.94],
    ["TopMetal1", 2059.24, 61.74],
    ["TopMetal1", 2059.24, 162.54],
    ["TopMetal1", 2059.24, 263.34],
    ["TopMetal1", 2059.24, 364.14],
    ["TopMetal1", 2059.24, 464.94],
    ["TopMetal1", 2059.24, 565.74],
    ["TopMetal1", 2059.24, 666.54],
    ["TopMetal1", 2059.24, 767.34],
    ["TopMetal1", 2059.24, 868.14],
    ["TopMetal1", 2059.24, 968.94],
    ["TopMetal1", 2059.24, 1069.74],
    ["TopMetal1", 2059.24, 1170.54],
    ["TopMetal1", 2059.24, 1271.34],
    ["TopMetal1", 2059.24, 1372.14],
    ["TopMetal1", 2059.24, 1472.94],
    ["TopMetal1", 1958.44, 61.74],
    ["TopMetal1", 1958.44, 162.54],
    ["TopMetal1", 1958.44, 263.34],
    ["TopMetal1", 1958.44, 364.14],
    ["TopMetal1", 1958.44, 464.94],
    ["TopMetal1", 1958.44, 565.74],
    ["TopMetal1", 1958.44, 666.54],
    ["TopMetal1", 1958.44, 767.34],
    ["TopMetal1", 1958.44, 868.14],
    ["TopMetal1", 1958.44, 968.94],
    ["TopMetal1", 1958.44, 1069.74],
    ["TopMetal1", 1958.44, 1170.54],
    ["TopMetal1", 1958.44, 1271.34],
    ["TopMetal1", 1958.44, 1372.14],
    ["TopMetal1", 1958.44, 1472.94],
    ["TopMetal1", 1857.64, 61.74],
    ["TopMetal1", 1857.64, 162.54],
    ["TopMetal1", 1857.64, 263.34],
    ["TopMetal1", 1857.64, 364.14],
    ["TopMetal1", 1857.64, 464.94],
    ["TopMetal1", 1857.64, 565.74],
    ["TopMetal1", 1857.64, 666.54],
    ["TopMetal1", 1857.64, 767.34],
    ["TopMetal1", 1857.64, 868.14],
    ["TopMetal1", 1857.64, 968.94],
    ["TopMetal1", 1857.64, 1069.74],
    ["TopMetal1", 1857.64, 1170.54],
    ["TopMetal1", 1857.64, 1271.34],
    ["TopMetal1", 1857.64, 1372.14],
    ["TopMetal1", 1857.64, 1472.94],
    ["TopMetal1", 1756.84, 61.74],
    ["TopMetal1", 1756.84, 162.54],
    ["TopMetal1", 1756.84, 263.34],
    ["TopMetal1", 1756.84, 364.14],
    ["TopMetal1", 1756.84, 464.94],
    ["TopMetal1", 1756.84, 565.74],
    ["TopMetal1", 1756.84, 666.54],
    ["TopMetal1", 1756.84, 767.34],
    ["TopMetal1", 1756.84, 868.14],
    ["TopMetal1", 1756.84, 968.94],
    ["TopMetal1", 1756.84, 1069.74],
    ["TopMetal1", 1756.84, 1170.54],
    ["TopMetal1", 1756.84, 1271.34],
    ["TopMetal1", 1756.84, 1372.14],
    ["TopMetal1", 1756.84, 1472.94],
    ["TopMetal1", 1656.04, 61.74],
    ["TopMetal1", 1656.04, 162.54],
    ["TopMetal1", 1656.04, 263.34],
    ["TopMetal1", 1656.04, 364.14],
    ["TopMetal1", 1656.04, 464.94],
    ["TopMetal1", 1656.04, 565.74],
    ["TopMetal1", 1656.04, 666.54],
    ["TopMetal1", 1656.04, 767.34],
    ["TopMetal1", 1656.04, 868.14],
    ["TopMetal1", 1656.04, 968.94],
    ["TopMetal1", 1656.04, 1069.74],
    ["TopMetal1", 1656.04, 1170.54],
    ["TopMetal1", 1656.04, 1271.34],
    ["TopMetal1", 1656.04, 1372.14],
    ["TopMetal1", 1656.04, 1472.94],
    ["TopMetal1", 1555.24, 61.74],
    ["TopMetal1", 1555.24, 162.54],
    ["TopMetal1", 1555.24, 263.34],
    ["TopMetal1", 1555.24, 364.14],
    ["TopMetal1", 1555.24, 464.94],
    ["TopMetal1", 1555.24, 565.74],
    ["TopMetal1", 1555.24, 666.54],
    ["TopMetal1", 1555.24, 767.34],
    ["TopMetal1", 1555.24, 868.14],
    ["TopMetal1", 1555.24, 968.94],
    ["TopMetal1", 1555.24, 1069.74],
    ["TopMetal1", 1555.24, 1170.54],
    ["TopMetal1", 1555.24, 1271.34],
    ["TopMetal1", 1555.24, 1372.14],
    ["TopMetal1", 1555.24, 1472.94],
    ["TopMetal1", 1454.44, 61.74],
    ["TopMetal1", 1454.44, 162.54],
    ["TopMetal1", 1454.44, 263.34],
    ["TopMetal1", 1454.44, 364.14],
    ["TopMetal1", 1454.44, 464.94],
    ["TopMetal1", 1454.44, 565.74],
    ["TopMetal1", 1454.44, 666.54],
    ["TopMetal1", 1454.44, 767.34],
    ["TopMetal1", 1454.44, 868.14],
    ["TopMetal1", 1454.44, 968.94],
    ["TopMetal1", 1454.44, 1069.74],
    ["TopMetal1", 1454.44, 1170.54],
    ["TopMetal1", 1454.44, 1271.34],
    ["TopMetal1", 1454.44, 1372.14],
    ["TopMetal1", 1454.44, 1472.94],
    ["TopMetal1", 1353.64, 61.74],
    ["TopMetal1", 1353.64, 162.54],
    ["TopMetal1", 1353.64, 263.34],
    ["TopMetal1", 1353.64, 364.14],
    ["TopMetal1", 1353.64, 464.94],
    ["TopMetal1", 1353.64, 565.74],
    ["TopMetal1", 1353.64, 666.54],
    ["TopMetal1", 1353.64, 767.34],
    ["TopMetal1", 1353.64, 868.14],
    ["TopMetal1", 1353.64, 968.94],
    ["TopMetal1", 1353.64, 1069.74],
    ["TopMetal1", 1353.64, 1170.54],
    ["TopMetal1", 1353.64, 1271.34],
    ["TopMetal1", 1353.64, 1372.14],
    ["TopMetal1", 1353.64, 1472.94],
    ["TopMetal1", 1252.84, 61.74],
    ["TopMetal1", 1252.84, 162.54],
    ["TopMetal1", 1252.84, 263.34],
    ["TopMetal1", 1252.84, 364.14],
    ["TopMetal1", 1252.84, 464.94],
    ["TopMetal1", 1252.84, 565.74],
    ["TopMetal1", 1252.84, 666.54],
    ["TopMetal1", 1252.84, 767.34],
    ["TopMetal1", 1252.84, 868.14],
    ["TopMetal1", 1252.84, 968.94],
    ["TopMetal1", 1252.84, 1069.74],
    ["TopMetal1", 1252.84, 1170.54],
    ["TopMetal1", 1252.84, 1271.34],
    ["TopMetal1", 1252.84, 1372.14],
    ["TopMetal1", 1252.84, 1472.94],
    ["TopMetal1", 1152.04, 61.74],
    ["TopMetal1", 1152.04, 162.54],
    ["TopMetal1", 1152.04, 263.34],
    ["TopMetal1", 1152.04, 364.14],
    ["TopMetal1", 1152.04, 464.94],
    ["TopMetal1", 1152.04, 565.74],
    ["TopMetal1", 1152.04, 666.54],
    ["TopMetal1", 1152.04, 767.34],
    ["TopMetal1", 1152.04, 868.14],
    ["TopMetal1", 1152.04, 968.94],
    ["TopMetal1", 1152.04, 1069.74],
    ["TopMetal1", 1152.04, 1170.54],
    ["TopMetal1", 1152.04, 1271.34],
    ["TopMetal1", 1152.04, 1372.14],
    ["TopMetal1", 1152.04, 1472.94],
    ["TopMetal1", 1051.24, 61.74],
    ["TopMetal1", 1051.24, 162.54],
    ["TopMetal1", 1051.24, 263.34],
    ["TopMetal1", 1051.24, 364.14],
    ["TopMetal1", 1051.24, 464.94],
    ["TopMetal1", 1051.24, 565.74],
    ["TopMetal1", 1051.24, 666.54],
    ["TopMetal1", 1051.24, 767.34],
    ["TopMetal1", 1051.24, 868.14],
    ["TopMetal1", 1051.24, 968.94],
    ["TopMetal1", 1051.24, 1069.74],
    ["TopMetal1", 1051.24, 1170.54],
    ["TopMetal1", 1051.24, 1271.34],
    ["TopMetal1", 1051.24, 1372.14],
    ["TopMetal1", 1051.24, 1472.94],
    ["TopMetal1", 950.44, 61.74],
    ["TopMetal1", 950.44, 162.54],
    ["TopMetal1", 950.44, 263.34],
    ["TopMetal1", 950.44, 364.14],
    ["TopMetal1", 950.44, 464.94],
    ["TopMetal1", 950.44, 565.74],
    ["TopMetal1", 950.44, 666.54],
    ["TopMetal1", 950.44, 767.34],
    ["TopMetal1", 950.44, 868.14],
    ["TopMetal1", 950.44, 968.94],
    ["TopMetal1", 950.44, 1069.74],
    ["TopMetal1", 950.44, 1170.54],
    ["TopMetal1", 950.44, 1271.34],
    ["TopMetal1", 950.44, 1372.14],
    ["TopMetal1", 950.44, 1472.94],
    ["TopMetal1", 849.64, 61.74],
    ["TopMetal1", 849.64, 162.54],
    ["TopMetal1", 849.64, 263.34],
    ["TopMetal1", 849.64, 364.14],
    ["TopMetal1", 849.64, 464.94],
    ["TopMetal1", 849.64, 565.74],
    ["TopMetal1", 849.64, 666.54],
    ["TopMetal1", 849.64, 767.34],
    ["TopMetal1", 849.64, 868.14],
    ["TopMetal1", 849.64, 968.94],
    ["TopMetal1", 849.64, 1069.74],
    ["TopMetal1", 849.64, 1170.54],
    ["TopMetal1", 849.64, 1271.34],
    ["TopMetal1", 849.64, 1372.14],
    ["TopMetal1", 849.64, 1472.94],
    ["TopMetal1", 748.84, 61.74],
    ["TopMetal1", 748.84, 162.54],
    ["TopMetal1", 748.84, 263.34],
    ["TopMetal1", 748.84, 364.14],
    ["TopMetal1", 748.84, 464.94],
    ["TopMetal1", 748.84, 565.74],
    ["TopMetal1", 748.84, 666.54],
    ["TopMetal1", 748.84, 767.34],
    ["TopMetal1", 748.84, 868.14],
    ["TopMetal1", 748.84, 968.94],
    ["TopMetal1", 748.84, 1069.74],
    ["TopMetal1", 748.84, 1170.54],
    ["TopMetal1", 748.84, 1271.34],
    ["TopMetal1", 748.84, 1372.14],
    ["TopMetal1", 748.84, 1472.94],
    ["TopMetal1", 648.04, 61.74],
    ["TopMetal1", 648.04, 162.54],
    ["TopMetal1", 648.04, 263.34],
    ["TopMetal1", 648.04, 364.14],
    ["TopMetal1", 648.04, 464.94],
    ["TopMetal1", 648.04, 565.74],
    ["TopMetal1", 648.04, 666.54],
    ["TopMetal1", 648.04, 767.34],
    ["TopMetal1", 648.04, 868.14],
    ["TopMetal1", 648.04, 968.94],
    ["TopMetal1", 648.04, 1069.74],
    ["TopMetal1", 648.04, 1170.54],
    ["TopMetal1", 648.04, 1271.34],
    ["TopMetal1", 648.04, 1372.14],
    ["TopMetal1", 648.04, 1472.94],
    ["TopMetal1", 547.24, 61.74],
    ["TopMetal1", 547.24, 162.54],
    ["TopMetal1", 547.24, 263.34],
    ["TopMetal1", 547.24, 364.14],
    ["TopMetal1", 547.24, 464.94],
    ["TopMetal1", 547.24, 565.74],
    ["TopMetal1", 547.24, 666.54],
    ["TopMetal1", 547.24, 767.34],
    ["TopMetal1", 547.24, 868.14],
    ["TopMetal1", 547.24, 968.94],
    ["TopMetal1", 547.24, 1069.74],
    ["TopMetal1", 547.24, 1170.54],
    ["TopMetal1", 547.24, 1271.34],
    ["TopMetal1", 547.24, 1372.14],
    ["TopMetal1", 547.24, 1472.94],
    ["TopMetal1", 446.44, 61.74],
    ["TopMetal1", 446.44, 162.54],
    ["TopMetal1", 446.44, 263.34],
    ["TopMetal1", 446.44, 364.14],
    ["TopMetal1", 446.44, 464.94],
    ["TopMetal1", 446.44, 565.74],
    ["TopMetal1", 446.44, 666.54],
    ["TopMetal1", 446.44, 767.34],
    ["TopMetal1", 446.44, 868.14],
    ["TopMetal1", 446.44, 968.94],
    ["TopMetal1", 446.44, 1069.74],
    ["TopMetal1", 446.44, 1170.54],
    ["TopMetal1", 446.44, 1271.34],
    ["TopMetal1", 446.44, 1372.14],
    ["TopMetal1", 446.44, 1472.94],
    ["TopMetal1", 345.64, 61.74],
    ["TopMetal1", 345.64, 162.54],
    ["TopMetal1", 345.64, 263.34],
    ["TopMetal1", 345.64, 364.14],
    ["TopMetal1", 345.64, 464.94],
    ["TopMetal1", 345.64, 565.74],
    ["TopMetal1", 345.64, 666.54],
    ["TopMetal1", 345.64, 767.34],
    ["TopMetal1", 345.64, 868.14],
    ["TopMetal1", 345.64, 968.94],
    ["TopMetal1", 345.64, 1069.74],
    ["TopMetal1", 345.64, 1170.54],
    ["TopMetal1", 345.64, 1271.34],
    ["TopMetal1", 345.64, 1372.14],
    ["TopMetal1", 345.64, 1472.94],
    ["TopMetal1", 244.84, 61.74],
    ["TopMetal1", 244.84, 162.54],
    ["TopMetal1", 244.84, 263.34],
    ["TopMetal1", 244.84, 364.14],
    ["TopMetal1", 244.84, 464.94],
    ["TopMetal1", 244.84, 565.74],
    ["TopMetal1", 244.84, 666.54],
    ["TopMetal1", 244.84, 767.34],
    ["TopMetal1", 244.84, 868.14],
    ["TopMetal1", 244.84, 968.94],
    ["TopMetal1", 244.84, 1069.74],
    ["TopMetal1", 244.84, 1170.54],
    ["TopMetal1", 244.84, 1271.34],
    ["TopMetal1", 244.84, 1372.14],
    ["TopMetal1", 244.84, 1472.94],
    ["TopMetal1", 144.04, 61.74],
    ["TopMetal1", 144.04, 162.54],
    ["TopMetal1", 144.04, 263.34],
    ["TopMetal1", 144.04, 364.14],
    ["TopMetal1", 144.04, 464.94],
    ["TopMetal1", 144.04, 565.74],
    ["TopMetal1", 144.04, 666.54],
    ["TopMetal1", 144.04, 767.34],
    ["TopMetal1", 144.04, 868.14],
    ["TopMetal1", 144.04, 968.94],
    ["TopMetal1", 144.04, 1069.74],
    ["TopMetal1", 144.04, 1170.54],
    ["TopMetal1", 144.04, 1271.34],
    ["TopMetal1", 144.04, 1372.14],
    ["TopMetal1", 144.04, 1472.94],
    ["TopMetal1", 43.24, 61.74],
    ["TopMetal1", 43.24, 162.54],
    ["TopMetal1", 43.24, 263.34],
    ["TopMetal1", 43.24, 364.14],
    ["TopMetal1", 43.24, 464.94],
    ["TopMetal1", 43.24, 565.74],
    ["TopMetal1", 43.24, 666.54],
    ["TopMetal1", 43.24, 767.34],
    ["TopMetal1", 43.24, 868.14],
    ["TopMetal1", 43.24, 968.94],
    ["TopMetal1", 43.24, 1069.74],
    ["TopMetal1", 43.24, 1170.54],
    ["TopMetal1", 43.24, 1271.34],
    ["TopMetal1", 43.24, 1372.14],
    ["TopMetal1", 43.24, 1472.94]
]
sources.VSS = [
    ["TopMetal1", 2240.68, 61.74],
    ["TopMetal1", 2240.68, 162.54],
    ["TopMetal1", 2240.68, 263.34],
    ["TopMetal1", 2240.68, 364.14],
    ["TopMetal1", 2240.68, 464.94],
    ["TopMetal1", 2240.68, 565.74],
    ["TopMetal1", 2240.68, 666.54],
    ["TopMetal1", 2240.68, 767.34],
    ["TopMetal1", 2240.68, 868.14],
    ["TopMetal1", 2240.68, 968.94],
    ["TopMetal1", 2240.68, 1069.74],
    ["TopMetal1", 2240.68, 1170.54],
    ["TopMetal1", 2240.68, 1271.34],
    ["TopMetal1", 2240.68, 1372.14],
    ["TopMetal1", 2240.68, 1472.94],
    ["TopMetal1", 2139.88, 61.74],
    ["TopMetal1", 2139.88, 162.54],
    ["TopMetal1", 2139.88, 263.34],
    ["TopMetal1", 2139.88, 364.14],
    ["TopMetal1", 2139.88, 464.94],
    ["TopMetal1", 2139.88, 565.74],
    ["TopMetal1", 2139.88, 666.54],
    ["TopMetal1", 2139.88, 767.34],
    ["TopMetal1", 2139.88, 868.14],
    ["TopMetal1", 2139.88, 968.94],
    ["TopMetal1", 2139.88, 1069.74],
    ["TopMetal1", 2139.88, 1170.54],
    ["TopMetal1", 2139.88, 1271.34],
    ["TopMetal1", 2139.88, 1372.14],
    ["TopMetal1", 2139.88, 1472.94],
    ["TopMetal1", 2039.08, 61.74],
    ["TopMetal1", 2039.08, 162.54],
    ["TopMetal1", 2039.08, 263.34],
    ["TopMetal1", 2039.08, 364.14],
    ["TopMetal1", 2039.08, 464.94],
    ["TopMetal1", 2039.08, 565.74],
    ["TopMetal1", 2039.08, 666.54],
    ["TopMetal1", 2039.08, 767.34],
    ["TopMetal1", 2039.08, 868.14],
    ["TopMetal1", 2039.08, 968.94],
    ["TopMetal1", 2039.08, 1069.74],
    ["TopMetal1", 2039.08, 1170.54],
    ["TopMetal1", 2039.08, 1271.34],
    ["TopMetal1", 2039.08, 1372.14],
    ["TopMetal1", 2039.08, 1472.94],
    ["TopMetal1", 1938.28, 61.74],
    ["TopMetal1", 1938.28, 162.54],
    ["TopMetal1", 1938.28, 263.34],
    ["TopMetal1", 1938.28, 364.14],
    ["TopMetal1", 1938.28, 464.94],
    ["TopMetal1", 1938.28, 565.74],
    ["TopMetal1", 1938.28, 666.54],
    ["TopMetal1", 1938.28, 767.34],
    ["TopMetal1", 1938.28, 868.14],
    ["TopMetal1", 1938.28, 968.94],
    ["TopMetal1", 1938.28, 1069.74],
    ["TopMetal1", 1938.28, 1170.54],
    ["TopMetal1", 1938.28, 1271.34],
    ["TopMetal1", 1938.28, 1372.14],
    ["TopMetal1", 1938.28, 1472.94],
    ["TopMetal1", 1837.48, 61.74],
    ["TopMetal1", 1837.48, 162.54],
    ["TopMetal1", 1837.48, 263.34],
    ["TopMetal1", 1837.48, 364.14],
    ["TopMetal1", 1837.48, 464.94],
    ["TopMetal1", 1837.48, 565.74],
    ["TopMetal1", 1837.48, 666.54],
    ["TopMetal1", 1837.48, 767.34],
    ["TopMetal1", 1837.48, 868.14],
    ["TopMetal1", 1837.48, 968.94],
    ["TopMetal1", 1837.48, 1069.74],
    ["TopMetal1", 1837.48, 1170.54],
    ["TopMetal1", 1837.48, 1271.34],
    ["TopMetal1", 1837.48, 1372.14],
    ["TopMetal1", 1837.48, 1472.94],
    ["TopMetal1", 1736.68, 61.74],
    ["TopMetal1", 1736.68, 162.54],
    ["TopMetal1", 1736.68, 263.34],
    ["TopMetal1", 1736.68, 364.14],
    ["TopMetal1", 1736.68, 464.94],
    ["TopMetal1", 1736.68, 565.74],
    ["TopMetal1", 1736.68, 666.54],
    ["TopMetal1", 1736.68, 767.34],
    ["TopMetal1", 1736.68, 868.14],
    ["TopMetal1", 1736.68, 968.94],
    ["TopMetal1", 1736.68, 1069.74],
    ["TopMetal1", 1736.68, 1170.54],
    ["TopMetal1", 1736.68, 1271.34],
    ["TopMetal1", 1736.68, 1372.14],
    ["TopMetal1", 1736.68, 1472.94],
    ["TopMetal1", 1635.88, 61.74],
    ["TopMetal1", 1635.88, 162.54],
    ["TopMetal1", 1635.88, 263.34],
    ["TopMetal1", 1635.88, 364.14],
    ["TopMetal1", 1635.88, 464.94],
    ["TopMetal1", 1635.88, 565.74],
    ["TopMetal1", 1635.88, 666.54],
    ["TopMetal1", 1635.88, 767.34],
    ["TopMetal1", 1635.88, 868.14],
    ["TopMetal1", 1635.88, 968.94],
    ["TopMetal1", 1635.88, 1069.74],
    ["TopMetal1", 1635.88, 1170.54],
    ["TopMetal1", 1635.88, 1271.34],
    ["TopMetal1", 1635.88, 1372.14],
    ["TopMetal1", 1635.88, 1472.94],
    ["TopMetal1", 1535.08, 61.74],
    ["TopMetal1", 1535.08, 162.54],
    ["TopMetal1", 1535.08, 263.34],
    ["TopMetal1", 1535.08, 364.14],
    ["TopMetal1", 1535.08, 464.94],
    ["TopMetal1", 1535.08, 565.74],
    ["TopMetal1", 1535.08, 666.54],
    ["TopMetal1", 1535.08, 767.34],
    ["TopMetal1", 1535.08, 868.14],
    ["TopMetal1", 1535.08, 968.94],
    ["TopMetal1", 1535.08, 1069.74],
    ["TopMetal1", 1535.08, 1170.54],
    ["TopMetal1", 1535.08, 1271.34],
    ["TopMetal1", 1535.08, 1372.14],
    ["TopMetal1", 1535.08, 1472.94],
    ["TopMetal1", 1434.28, 61.74],
    ["TopMetal1", 1434.28, 162.54],
    ["TopMetal1", 1434.28, 263.34],
    ["TopMetal1", 1434.28, 364.14],
    ["TopMetal1", 1434.28, 464.94],
    ["TopMetal1", 1434.28, 565.74],
    ["TopMetal1", 1434.28, 666.54],
    ["TopMetal1", 1434.28, 767.34],
    ["TopMetal1", 1434.28, 868.14],
    ["TopMetal1", 1434.28, 968.94],
    ["TopMetal1", 1434.28, 1069.74],
    ["TopMetal1", 1434.28, 1170.54],
    ["TopMetal1", 1434.28, 1271.34],
    ["TopMetal1", 1434.28, 1372.14],
    ["TopMetal1", 1434.28, 1472.94],
    ["TopMetal1", 1333.48, 61.74],
    ["TopMetal1", 1333.48, 162.54],
    ["TopMetal1", 1333.48, 263.34],
    ["TopMetal1", 1333.48, 364.14],
    ["TopMetal1", 1333.48, 464.94],
    ["TopMetal1", 1333.48, 565.74],
    ["TopMetal1", 1333.48, 666.54],
    ["TopMetal1", 1333.48, 767.34],
    ["TopMetal1", 1333.48, 868.14],
    ["TopMetal1", 1333.48, 968.94],
    ["TopMetal1", 1333.48, 1069.74],
    ["TopMetal1", 1333.48, 1170.54],
    ["TopMetal1", 1333.48, 1271.34],
    ["TopMetal1", 1333.48, 1372.14],
    ["TopMetal1", 1333.48, 1472.94],
    ["TopMetal1", 1232.68, 61.74],
    ["TopMetal1", 1232.68, 162.54],
    ["TopMetal1", 1232.68, 263.34],
    ["TopMetal1", 1232.68, 364.14],
    ["TopMetal1", 1232.68, 464.94],
    ["TopMetal1", 1232.68, 565.74],
    ["TopMetal1", 1232.68, 666.54],
    ["TopMetal1", 1232.68, 767.34],
    ["TopMetal1", 1232.68, 868.14],
    ["TopMetal1", 1232.68, 968.94],
    ["TopMetal1", 1232.68, 1069.74],
    ["TopMetal1", 1232.68, 1170.54],
    ["TopMetal1", 1232.68, 1271.34],
    ["TopMetal1", 1232.68, 1372.14],
    ["TopMetal1", 1232.68, 1472.94],
    ["TopMetal1", 1131.88, 61.74],
    ["TopMetal1", 1131.88, 162.54],
    ["TopMetal1", 1131.88, 263.34],
    ["TopMetal1", 1131.88, 364.14],
    ["TopMetal1", 1131.88, 464.94],
    ["TopMetal1", 1131.88, 565.74],
    ["TopMetal1", 1131.88, 666.54],
    ["TopMetal1", 1131.88, 767.34],
    ["TopMetal1", 1131.88, 868.14],
    ["TopMetal1", 1131.88, 968.94],
    ["TopMetal1", 1131.88, 1069.74],
    ["TopMetal1", 1131.88, 1170.54],
    ["TopMetal1", 1131.88, 1271.34],
    ["TopMetal1", 1131.88, 1372.14],
    ["TopMetal1", 1131.88, 1472.94],
    ["TopMetal1", 1031.08, 61.74],
    ["TopMetal1", 1031.08, 162.54],
    ["TopMetal1", 1031.08, 263.34],
    ["TopMetal1", 1031.08, 364.14],
    ["TopMetal1", 1031.08, 464.94],
    ["TopMetal1", 1031.08, 565.74],
    ["TopMetal1", 1031.08, 666.54],
    ["TopMetal1", 1031.08, 767.34],
    ["TopMetal1", 1031.08, 868.14],
    ["TopMetal1", 1031.08, 968.94],
    ["TopMetal1", 1031.08, 1069.74],
    ["TopMetal1", 1031.08, 1170.54],
    ["TopMetal1", 1031.08, 1271.34],
    ["TopMetal1", 1031.08, 1372.14],
    ["TopMetal1", 1031.08, 1472.94],
    ["TopMetal1", 930.28, 61.74],
    ["TopMetal1", 930.28, 162.54],
    ["TopMetal1", 930.28, 263.34],
    ["TopMetal1", 930.28, 364.14],
    ["TopMetal1", 930.28, 464.94],
    ["TopMetal1", 930.28, 565.74],
    ["TopMetal1", 930.28, 666.54],
    ["TopMetal1", 930.28, 767.34],
    ["TopMetal1", 930.28, 868.14],
    ["TopMetal1", 930.28, 968.94],
    ["TopMetal1", 930.28, 1069.74],
    ["TopMetal1", 930.28, 1170.54],
    ["TopMetal1", 930.28, 1271.34],
    ["TopMetal1", 930.28, 1372.14],
    ["TopMetal1", 930.28, 1472.94],
    ["TopMetal1", 829.48, 61.74],
    ["TopMetal1", 829.48, 162.54],
    ["TopMetal1", 829.48, 263.34],
    ["TopMetal1", 829.48, 364.14],
    ["TopMetal1", 829.48, 464.94],
    ["TopMetal1", 829.48, 565.74],
    ["TopMetal1", 829.48, 666.54],
    ["TopMetal1", 829.48, 767.34],
    ["TopMetal1", 829.48, 868.14],
    ["TopMetal1", 829.48, 968.94],
    ["TopMetal1", 829.48, 1069.74],
    ["TopMetal1", 829.48, 1170.54],
    ["TopMetal1", 829.48, 1271.34],
    ["TopMetal1", 829.48, 1372.14],
    ["TopMetal1", 829.48, 1472.94],
    ["TopMetal1", 728.68, 61.74],
    ["TopMetal1", 728.68, 162.54],
    ["TopMetal1", 728.68, 263.34],
    ["TopMetal1", 728.68, 364.14],
    ["TopMetal1", 728.68, 464.94],
    ["TopMetal1", 728.68, 565.74],
    ["TopMetal1", 728.68, 666.54],
    ["TopMetal1", 728.68, 767.34],
    ["TopMetal1", 728.68, 868.14],
    ["TopMetal1", 728.68, 968.94],
    ["TopMetal1", 728.68, 1069.74],
    ["TopMetal1", 728.68, 1170.54],
    ["TopMetal1", 728.68, 1271.34],
    ["TopMetal1", 728.68, 1372.14],
    ["TopMetal1", 728.68, 1472.94],
    ["TopMetal1", 627.88, 61.74],
    ["TopMetal1", 627.88, 162.54],
    ["TopMetal1", 627.88, 263.34],
    ["TopMetal1", 627.88, 364.14],
    ["TopMetal1", 627.88, 464.94],
    ["TopMetal1", 627.88, 565.74],
    ["TopMetal1", 627.88, 666.54],
    ["TopMetal1", 627.88, 767.34],
    ["TopMetal1", 627.88, 868.14],
    ["TopMetal1", 627.88, 968.94],
    ["TopMetal1", 627.88, 1069.74],
    ["TopMetal1", 627.88, 1170.54],
    ["TopMetal1", 627.88, 1271.34],
    ["TopMetal1", 627.88, 1372.14],
    ["TopMetal1", 627.88, 1472.94],
    ["TopMetal1", 527.08, 61.74],
    ["TopMetal1", 527.08, 162.54],
    ["TopMetal1", 527.08, 263.34],
    ["TopMetal1", 527.08, 364.14],
    ["TopMetal1", 527.08, 464.94],
    ["TopMetal1", 527.08, 565.74],
    ["TopMetal1", 527.08, 666.54],
    ["TopMetal1", 527.08, 767.34],
    ["TopMetal1", 527.08, 868.14],
    ["TopMetal1", 527.08, 968.94],
    ["TopMetal1", 527.08, 1069.74],
    ["TopMetal1", 527.08, 1170.54],
    ["TopMetal1", 527.08, 1271.34],
    ["TopMetal1", 527.08, 1372.14],
    ["TopMetal1", 527.08, 1472.94],
    ["TopMetal1", 426.28, 61.74],
    ["TopMetal1", 426.28, 162.54],
    ["TopMetal1", 426.28, 263.34],
    ["TopMetal1", 426.28, 364.14],
    ["TopMetal1", 426.28, 464.94],
    ["TopMetal1", 426.28, 565.74],
    ["TopMetal1", 426.28, 666.54],
    ["TopMetal1", 426.28, 767.34],
    ["TopMetal1", 426.28, 868.14],
    ["TopMetal1", 426.28, 968.94],
    ["TopMetal1", 426.28, 1069.74],
    ["TopMetal1", 426.28, 1170.54],
    ["TopMetal1", 426.28, 1271.34],
    ["TopMetal1", 426.28, 1372.14],
    ["TopMetal1", 426.28, 1472.94],
    ["TopMetal1", 325.48, 61.74],
    ["TopMetal1", 325.48, 162.54],
    ["TopMetal1", 325.48, 263.34],
    ["TopMetal1", 325.48, 364.14],
    ["TopMetal1", 325.48, 464.94],
    ["TopMetal1", 325.48, 565.74],
    ["TopMetal1", 325.48, 666.54],
    ["TopMetal1", 325.48, 767.34],
    ["TopMetal1", 325.48, 868.14],
    ["TopMetal1", 325.48, 968.94],
    ["TopMetal1", 325.48, 1069.74],
    ["TopMetal1", 325.48, 1170.54],
    ["TopMetal1", 325.48, 1271.34],
    ["TopMetal1", 325.48, 1372.14],
    ["TopMetal1", 325.48, 1472.94],
    ["TopMetal1", 224.68, 61.74],
    ["TopMetal1", 224.68, 162.54],
    ["TopMetal1", 224.68, 263.34],
    ["TopMetal1", 224.68, 364.14],
    ["TopMetal1", 224.68, 464.94],
    ["TopMetal1", 224.68, 565.74],
    ["TopMetal1", 224.68, 666.54],
    ["TopMetal1", 224.68, 767.34],
    ["TopMetal1", 224.68, 868.14],
    ["TopMetal1", 224.68, 968.94],
    ["TopMetal1", 224.68, 1069.74],
    ["TopMetal1", 224.68, 1170.54],
    ["TopMetal1", 224.68, 1271.34],
    ["TopMetal1", 224.68, 1372.14],
    ["TopMetal1", 224.68, 1472.94],
    ["TopMetal1", 123.88, 61.74],
    ["TopMetal1", 123.88, 162.54],
    ["TopMetal1", 123.88, 263.34],
    ["TopMetal1", 123.88, 364.14],
    ["TopMetal1", 123.88, 464.94],
    ["TopMetal1", 123.88, 565.74],
    ["TopMetal1", 123.88, 666.54],
    ["TopMetal1", 123.88, 767.34],
    ["TopMetal1", 123.88, 868.14],
    ["TopMetal1", 123.88, 968.94],
    ["TopMetal1", 123.88, 1069.74],
    ["TopMetal1", 123.88, 1170.54],
    ["TopMetal1", 123.88, 1271.34],
    ["TopMetal1", 123.88, 1372.14],
    ["TopMetal1", 123.88, 1472.94],
    ["TopMetal1", 23.08, 61.74],
    ["TopMetal1", 23.08, 162.54],
    ["TopMetal1", 23.08, 263.34],
    ["TopMetal1", 23.08, 364.14],
    ["TopMetal1", 23.08, 464.94],
    ["TopMetal1", 23.08, 565.74],
    ["TopMetal1", 23.08, 666.54],
    ["TopMetal1", 23.08, 767.34],
    ["TopMetal1", 23.08, 868.14],
    ["TopMetal1", 23.08, 968.94],
    ["TopMetal1", 23.08, 1069.74],
    ["TopMetal1", 23.08, 1170.54],
    ["TopMetal1", 23.08, 1271.34],
    ["TopMetal1", 23.08, 1372.14],
    ["TopMetal1", 23.08, 1472.94]
]
