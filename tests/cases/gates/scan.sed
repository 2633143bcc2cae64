# The gates' test enables on scan_en, as after the scan step; the proof holds scan_en at 0
s/\.SE(test_en)/.SE(scan_en)/
