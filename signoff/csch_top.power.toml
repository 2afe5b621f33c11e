# Supply bump feed points of the top, written by flow/top_scripts/power_sources.tcl
# at the floorplan (build/csch_top/reports/2_power_sources.toml) and copied here.
[power]
sources.VDD = [["M9", 15.521, 17.190], ["M9", 7.521, 17.190], ["M9", 15.521, 57.190], ["M9", 7.521, 57.190], ["M9", 15.521, 97.190], ["M9", 7.521, 97.190], ["M9", 15.521, 137.190], ["M9", 7.521, 137.190], ["M9", 15.521, 177.190], ["M9", 7.521, 177.190], ["M9", 55.521, 17.190], ["M9", 47.521, 17.190], ["M9", 55.521, 57.190], ["M9", 47.521, 57.190], ["M9", 55.521, 97.190], ["M9", 47.521, 97.190], ["M9", 55.521, 137.190], ["M9", 47.521, 137.190], ["M9", 55.521, 177.190], ["M9", 47.521, 177.190], ["M9", 95.521, 17.190], ["M9", 87.521, 17.190], ["M9", 95.521, 57.190], ["M9", 87.521, 57.190], ["M9", 95.521, 97.190], ["M9", 87.521, 97.190], ["M9", 95.521, 137.190], ["M9", 87.521, 137.190], ["M9", 95.521, 177.190], ["M9", 87.521, 177.190], ["M9", 135.521, 17.190], ["M9", 127.521, 17.190], ["M9", 135.521, 57.190], ["M9", 127.521, 57.190], ["M9", 135.521, 97.190], ["M9", 127.521, 97.190], ["M9", 135.521, 137.190], ["M9", 127.521, 137.190], ["M9", 135.521, 177.190], ["M9", 127.521, 177.190], ["M9", 175.521, 17.190], ["M9", 167.521, 17.190], ["M9", 175.521, 57.190], ["M9", 167.521, 57.190], ["M9", 175.521, 97.190], ["M9", 167.521, 97.190], ["M9", 175.521, 137.190], ["M9", 167.521, 137.190], ["M9", 175.521, 177.190], ["M9", 167.521, 177.190], ["M9", 215.521, 17.190], ["M9", 207.521, 17.190], ["M9", 215.521, 57.190], ["M9", 207.521, 57.190], ["M9", 215.521, 97.190], ["M9", 207.521, 97.190], ["M9", 215.521, 137.190], ["M9", 207.521, 137.190], ["M9", 215.521, 177.190], ["M9", 207.521, 177.190], ["M9", 255.521, 17.190], ["M9", 247.521, 17.190], ["M9", 255.521, 57.190], ["M9", 247.521, 57.190], ["M9", 255.521, 97.190], ["M9", 247.521, 97.190], ["M9", 255.521, 137.190], ["M9", 247.521, 137.190], ["M9", 255.521, 177.190], ["M9", 247.521, 177.190], ["M9", 295.521, 17.190], ["M9", 287.521, 17.190], ["M9", 295.521, 57.190], ["M9", 287.521, 57.190], ["M9", 295.521, 97.190], ["M9", 287.521, 97.190], ["M9", 295.521, 137.190], ["M9", 287.521, 137.190], ["M9", 295.521, 177.190], ["M9", 287.521, 177.190], ["M9", 335.521, 17.190], ["M9", 327.521, 17.190], ["M9", 335.521, 57.190], ["M9", 327.521, 57.190], ["M9", 335.521, 97.190], ["M9", 327.521, 97.190], ["M9", 335.521, 137.190], ["M9", 327.521, 137.190], ["M9", 335.521, 177.190], ["M9", 327.521, 177.190]]
sources.VSS = [["M9", 35.521, 37.190], ["M9", 27.521, 37.190], ["M9", 35.521, 77.190], ["M9", 27.521, 77.190], ["M9", 35.521, 117.190], ["M9", 27.521, 117.190], ["M9", 35.521, 157.190], ["M9", 27.521, 157.190], ["M9", 35.521, 197.190], ["M9", 27.521, 197.190], ["M9", 75.521, 37.190], ["M9", 67.521, 37.190], ["M9", 75.521, 77.190], ["M9", 67.521, 77.190], ["M9", 75.521, 117.190], ["M9", 67.521, 117.190], ["M9", 75.521, 157.190], ["M9", 67.521, 157.190], ["M9", 75.521, 197.190], ["M9", 67.521, 197.190], ["M9", 115.521, 37.190], ["M9", 107.521, 37.190], ["M9", 115.521, 77.190], ["M9", 107.521, 77.190], ["M9", 115.521, 117.190], ["M9", 107.521, 117.190], ["M9", 115.521, 157.190], ["M9", 107.521, 157.190], ["M9", 115.521, 197.190], ["M9", 107.521, 197.190], ["M9", 155.521, 37.190], ["M9", 147.521, 37.190], ["M9", 155.521, 77.190], ["M9", 147.521, 77.190], ["M9", 155.521, 117.190], ["M9", 147.521, 117.190], ["M9", 155.521, 157.190], ["M9", 147.521, 157.190], ["M9", 155.521, 197.190], ["M9", 147.521, 197.190], ["M9", 195.521, 37.190], ["M9", 187.521, 37.190], ["M9", 195.521, 77.190], ["M9", 187.521, 77.190], ["M9", 195.521, 117.190], ["M9", 187.521, 117.190], ["M9", 195.521, 157.190], ["M9", 187.521, 157.190], ["M9", 195.521, 197.190], ["M9", 187.521, 197.190], ["M9", 235.521, 37.190], ["M9", 227.521, 37.190], ["M9", 235.521, 77.190], ["M9", 227.521, 77.190], ["M9", 235.521, 117.190], ["M9", 227.521, 117.190], ["M9", 235.521, 157.190], ["M9", 227.521, 157.190], ["M9", 235.521, 197.190], ["M9", 227.521, 197.190], ["M9", 275.521, 37.190], ["M9", 267.521, 37.190], ["M9", 275.521, 77.190], ["M9", 267.521, 77.190], ["M9", 275.521, 117.190], ["M9", 267.521, 117.190], ["M9", 275.521, 157.190], ["M9", 267.521, 157.190], ["M9", 275.521, 197.190], ["M9", 267.521, 197.190], ["M9", 315.521, 37.190], ["M9", 307.521, 37.190], ["M9", 315.521, 77.190], ["M9", 307.521, 77.190], ["M9", 315.521, 117.190], ["M9", 307.521, 117.190], ["M9", 315.521, 157.190], ["M9", 307.521, 157.190], ["M9", 315.521, 197.190], ["M9", 307.521, 197.190], ["M9", 355.521, 37.190], ["M9", 347.521, 37.190], ["M9", 355.521, 77.190], ["M9", 347.521, 77.190], ["M9", 355.521, 117.190], ["M9", 347.521, 117.190], ["M9", 355.521, 157.190], ["M9", 347.521, 157.190], ["M9", 355.521, 197.190], ["M9", 347.521, 197.190]]
