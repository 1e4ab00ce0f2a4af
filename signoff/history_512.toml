# history macro of the 512-bin levels
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
