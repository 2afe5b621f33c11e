# Supply bump feed points of the top, written by flow/top_scripts/power_sources.tcl
# at the floorplan (build/csch_top/reports/2_power_sources.toml) and copied here.
[power]
sources.VDD = [["M9", 15.521, 9.190], ["M9", 15.521, 11.190], ["M9", 15.521, 13.190], ["M9", 15.521, 15.190], ["M9", 15.521, 17.190], ["M9", 15.521, 19.190], ["M9", 15.521, 21.190], ["M9", 15.521, 23.190], ["M9", 15.521, 25.190], ["M9", 7.521, 9.190], ["M9", 7.521, 11.190], ["M9", 7.521, 13.190], ["M9", 7.521, 15.190], ["M9", 7.521, 17.190], ["M9", 7.521, 19.190], ["M9", 7.521, 21.190], ["M9", 7.521, 23.190], ["M9", 7.521, 25.190], ["M9", 15.521, 49.190], ["M9", 15.521, 51.190], ["M9", 15.521, 53.190], ["M9", 15.521, 55.190], ["M9", 15.521, 57.190], ["M9", 15.521, 59.190], ["M9", 15.521, 61.190], ["M9", 15.521, 63.190], ["M9", 15.521, 65.190], ["M9", 7.521, 49.190], ["M9", 7.521, 51.190], ["M9", 7.521, 53.190], ["M9", 7.521, 55.190], ["M9", 7.521, 57.190], ["M9", 7.521, 59.190], ["M9", 7.521, 61.190], ["M9", 7.521, 63.190], ["M9", 7.521, 65.190], ["M9", 15.521, 89.190], ["M9", 15.521, 91.190], ["M9", 15.521, 93.190], ["M9", 15.521, 95.190], ["M9", 15.521, 97.190], ["M9", 15.521, 99.190], ["M9", 15.521, 101.190], ["M9", 15.521, 103.190], ["M9", 15.521, 105.190], ["M9", 7.521, 89.190], ["M9", 7.521, 91.190], ["M9", 7.521, 93.190], ["M9", 7.521, 95.190], ["M9", 7.521, 97.190], ["M9", 7.521, 99.190], ["M9", 7.521, 101.190], ["M9", 7.521, 103.190], ["M9", 7.521, 105.190], ["M9", 15.521, 129.190], ["M9", 15.521, 131.190], ["M9", 15.521, 133.190], ["M9", 15.521, 135.190], ["M9", 15.521, 137.190], ["M9", 15.521, 139.190], ["M9", 15.521, 141.190], ["M9", 15.521, 143.190], ["M9", 15.521, 145.190], ["M9", 7.521, 129.190], ["M9", 7.521, 131.190], ["M9", 7.521, 133.190], ["M9", 7.521, 135.190], ["M9", 7.521, 137.190], ["M9", 7.521, 139.190], ["M9", 7.521, 141.190], ["M9", 7.521, 143.190], ["M9", 7.521, 145.190], ["M9", 15.521, 169.190], ["M9", 15.521, 171.190], ["M9", 15.521, 173.190], ["M9", 15.521, 175.190], ["M9", 15.521, 177.190], ["M9", 15.521, 179.190], ["M9", 15.521, 181.190], ["M9", 15.521, 183.190], ["M9", 15.521, 185.190], ["M9", 7.521, 169.190], ["M9", 7.521, 171.190], ["M9", 7.521, 173.190], ["M9", 7.521, 175.190], ["M9", 7.521, 177.190], ["M9", 7.521, 179.190], ["M9", 7.521, 181.190], ["M9", 7.521, 183.190], ["M9", 7.521, 185.190], ["M9", 55.521, 9.190], ["M9", 55.521, 11.190], ["M9", 55.521, 13.190], ["M9", 55.521, 15.190], ["M9", 55.521, 17.190], ["M9", 55.521, 19.190], ["M9", 55.521, 21.190], ["M9", 55.521, 23.190], ["M9", 55.521, 25.190], ["M9", 47.521, 9.190], ["M9", 47.521, 11.190], ["M9", 47.521, 13.190], ["M9", 47.521, 15.190], ["M9", 47.521, 17.190], ["M9", 47.521, 19.190], ["M9", 47.521, 21.190], ["M9", 47.521, 23.190], ["M9", 47.521, 25.190], ["M9", 55.521, 49.190], ["M9", 55.521, 51.190], ["M9", 55.521, 53.190], ["M9", 55.521, 55.190], ["M9", 55.521, 57.190], ["M9", 55.521, 59.190], ["M9", 55.521, 61.190], ["M9", 55.521, 63.190], ["M9", 55.521, 65.190], ["M9", 47.521, 49.190], ["M9", 47.521, 51.190], ["M9", 47.521, 53.190], ["M9", 47.521, 55.190], ["M9", 47.521, 57.190], ["M9", 47.521, 59.190], ["M9", 47.521, 61.190], ["M9", 47.521, 63.190], ["M9", 47.521, 65.190], ["M9", 55.521, 89.190], ["M9", 55.521, 91.190], ["M9", 55.521, 93.190], ["M9", 55.521, 95.190], ["M9", 55.521, 97.190], ["M9", 55.521, 99.190], ["M9", 55.521, 101.190], ["M9", 55.521, 103.190], ["M9", 55.521, 105.190], ["M9", 47.521, 89.190], ["M9", 47.521, 91.190], ["M9", 47.521, 93.190], ["M9", 47.521, 95.190], ["M9", 47.521, 97.190], ["M9", 47.521, 99.190], ["M9", 47.521, 101.190], ["M9", 47.521, 103.190], ["M9", 47.521, 105.190], ["M9", 55.521, 129.190], ["M9", 55.521, 131.190], ["M9", 55.521, 133.190], ["M9", 55.521, 135.190], ["M9", 55.521, 137.190], ["M9", 55.521, 139.190], ["M9", 55.521, 141.190], ["M9", 55.521, 143.190], ["M9", 55.521, 145.190], ["M9", 47.521, 129.190], ["M9", 47.521, 131.190], ["M9", 47.521, 133.190], ["M9", 47.521, 135.190], ["M9", 47.521, 137.190], ["M9", 47.521, 139.190], ["M9", 47.521, 141.190], ["M9", 47.521, 143.190], ["M9", 47.521, 145.190], ["M9", 55.521, 169.190], ["M9", 55.521, 171.190], ["M9", 55.521, 173.190], ["M9", 55.521, 175.190], ["M9", 55.521, 177.190], ["M9", 55.521, 179.190], ["M9", 55.521, 181.190], ["M9", 55.521, 183.190], ["M9", 55.521, 185.190], ["M9", 47.521, 169.190], ["M9", 47.521, 171.190], ["M9", 47.521, 173.190], ["M9", 47.521, 175.190], ["M9", 47.521, 177.190], ["M9", 47.521, 179.190], ["M9", 47.521, 181.190], ["M9", 47.521, 183.190], ["M9", 47.521, 185.190], ["M9", 95.521, 9.190], ["M9", 95.521, 11.190], ["M9", 95.521, 13.190], ["M9", 95.521, 15.190], ["M9", 95.521, 17.190], ["M9", 95.521, 19.190], ["M9", 95.521, 21.190], ["M9", 95.521, 23.190], ["M9", 95.521, 25.190], ["M9", 87.521, 9.190], ["M9", 87.521, 11.190], ["M9", 87.521, 13.190], ["M9", 87.521, 15.190], ["M9", 87.521, 17.190], ["M9", 87.521, 19.190], ["M9", 87.521, 21.190], ["M9", 87.521, 23.190], ["M9", 87.521, 25.190], ["M9", 95.521, 49.190], ["M9", 95.521, 51.190], ["M9", 95.521, 53.190], ["M9", 95.521, 55.190], ["M9", 95.521, 57.190], ["M9", 95.521, 59.190], ["M9", 95.521, 61.190], ["M9", 95.521, 63.190], ["M9", 95.521, 65.190], ["M9", 87.521, 49.190], ["M9", 87.521, 51.190], ["M9", 87.521, 53.190], ["M9", 87.521, 55.190], ["M9", 87.521, 57.190], ["M9", 87.521, 59.190], ["M9", 87.521, 61.190], ["M9", 87.521, 63.190], ["M9", 87.521, 65.190], ["M9", 95.521, 89.190], ["M9", 95.521, 91.190], ["M9", 95.521, 93.190], ["M9", 95.521, 95.190], ["M9", 95.521, 97.190], ["M9", 95.521, 99.190], ["M9", 95.521, 101.190], ["M9", 95.521, 103.190], ["M9", 95.521, 105.190], ["M9", 87.521, 89.190], ["M9", 87.521, 91.190], ["M9", 87.521, 93.190], ["M9", 87.521, 95.190], ["M9", 87.521, 97.190], ["M9", 87.521, 99.190], ["M9", 87.521, 101.190], ["M9", 87.521, 103.190], ["M9", 87.521, 105.190], ["M9", 95.521, 129.190], ["M9", 95.521, 131.190], ["M9", 95.521, 133.190], ["M9", 95.521, 135.190], ["M9", 95.521, 137.190], ["M9", 95.521, 139.190], ["M9", 95.521, 141.190], ["M9", 95.521, 143.190], ["M9", 95.521, 145.190], ["M9", 87.521, 129.190], ["M9", 87.521, 131.190], ["M9", 87.521, 133.190], ["M9", 87.521, 135.190], ["M9", 87.521, 137.190], ["M9", 87.521, 139.190], ["M9", 87.521, 141.190], ["M9", 87.521, 143.190], ["M9", 87.521, 145.190], ["M9", 95.521, 169.190], ["M9", 95.521, 171.190], ["M9", 95.521, 173.190], ["M9", 95.521, 175.190], ["M9", 95.521, 177.190], ["M9", 95.521, 179.190], ["M9", 95.521, 181.190], ["M9", 95.521, 183.190], ["M9", 95.521, 185.190], ["M9", 87.521, 169.190], ["M9", 87.521, 171.190], ["M9", 87.521, 173.190], ["M9", 87.521, 175.190], ["M9", 87.521, 177.190], ["M9", 87.521, 179.190], ["M9", 87.521, 181.190], ["M9", 87.521, 183.190], ["M9", 87.521, 185.190], ["M9", 135.521, 9.190], ["M9", 135.521, 11.190], ["M9", 135.521, 13.190], ["M9", 135.521, 15.190], ["M9", 135.521, 17.190], ["M9", 135.521, 19.190], ["M9", 135.521, 21.190], ["M9", 135.521, 23.190], ["M9", 135.521, 25.190], ["M9", 127.521, 9.190], ["M9", 127.521, 11.190], ["M9", 127.521, 13.190], ["M9", 127.521, 15.190], ["M9", 127.521, 17.190], ["M9", 127.521, 19.190], ["M9", 127.521, 21.190], ["M9", 127.521, 23.190], ["M9", 127.521, 25.190], ["M9", 135.521, 49.190], ["M9", 135.521, 51.190], ["M9", 135.521, 53.190], ["M9", 135.521, 55.190], ["M9", 135.521, 57.190], ["M9", 135.521, 59.190], ["M9", 135.521, 61.190], ["M9", 135.521, 63.190], ["M9", 135.521, 65.190], ["M9", 127.521, 49.190], ["M9", 127.521, 51.190], ["M9", 127.521, 53.190], ["M9", 127.521, 55.190], ["M9", 127.521, 57.190], ["M9", 127.521, 59.190], ["M9", 127.521, 61.190], ["M9", 127.521, 63.190], ["M9", 127.521, 65.190], ["M9", 135.521, 89.190], ["M9", 135.521, 91.190], ["M9", 135.521, 93.190], ["M9", 135.521, 95.190], ["M9", 135.521, 97.190], ["M9", 135.521, 99.190], ["M9", 135.521, 101.190], ["M9", 135.521, 103.190], ["M9", 135.521, 105.190], ["M9", 127.521, 89.190], ["M9", 127.521, 91.190], ["M9", 127.521, 93.190], ["M9", 127.521, 95.190], ["M9", 127.521, 97.190], ["M9", 127.521, 99.190], ["M9", 127.521, 101.190], ["M9", 127.521, 103.190], ["M9", 127.521, 105.190], ["M9", 135.521, 129.190], ["M9", 135.521, 131.190], ["M9", 135.521, 133.190], ["M9", 135.521, 135.190], ["M9", 135.521, 137.190], ["M9", 135.521, 139.190], ["M9", 135.521, 141.190], ["M9", 135.521, 143.190], ["M9", 135.521, 145.190], ["M9", 127.521, 129.190], ["M9", 127.521, 131.190], ["M9", 127.521, 133.190], ["M9", 127.521, 135.190], ["M9", 127.521, 137.190], ["M9", 127.521, 139.190], ["M9", 127.521, 141.190], ["M9", 127.521, 143.190], ["M9", 127.521, 145.190], ["M9", 135.521, 169.190], ["M9", 135.521, 171.190], ["M9", 135.521, 173.190], ["M9", 135.521, 175.190], ["M9", 135.521, 177.190], ["M9", 135.521, 179.190], ["M9", 135.521, 181.190], ["M9", 135.521, 183.190], ["M9", 135.521, 185.190], ["M9", 127.521, 169.190], ["M9", 127.521, 171.190], ["M9", 127.521, 173.190], ["M9", 127.521, 175.190], ["M9", 127.521, 177.190], ["M9", 127.521, 179.190], ["M9", 127.521, 181.190], ["M9", 127.521, 183.190], ["M9", 127.521, 185.190], ["M9", 175.521, 9.190], ["M9", 175.521, 11.190], ["M9", 175.521, 13.190], ["M9", 175.521, 15.190], ["M9", 175.521, 17.190], ["M9", 175.521, 19.190], ["M9", 175.521, 21.190], ["M9", 175.521, 23.190], ["M9", 175.521, 25.190], ["M9", 167.521, 9.190], ["M9", 167.521, 11.190], ["M9", 167.521, 13.190], ["M9", 167.521, 15.190], ["M9", 167.521, 17.190], ["M9", 167.521, 19.190], ["M9", 167.521, 21.190], ["M9", 167.521, 23.190], ["M9", 167.521, 25.190], ["M9", 175.521, 49.190], ["M9", 175.521, 51.190], ["M9", 175.521, 53.190], ["M9", 175.521, 55.190], ["M9", 175.521, 57.190], ["M9", 175.521, 59.190], ["M9", 175.521, 61.190], ["M9", 175.521, 63.190], ["M9", 175.521, 65.190], ["M9", 167.521, 49.190], ["M9", 167.521, 51.190], ["M9", 167.521, 53.190], ["M9", 167.521, 55.190], ["M9", 167.521, 57.190], ["M9", 167.521, 59.190], ["M9", 167.521, 61.190], ["M9", 167.521, 63.190], ["M9", 167.521, 65.190], ["M9", 175.521, 89.190], ["M9", 175.521, 91.190], ["M9", 175.521, 93.190], ["M9", 175.521, 95.190], ["M9", 175.521, 97.190], ["M9", 175.521, 99.190], ["M9", 175.521, 101.190], ["M9", 175.521, 103.190], ["M9", 175.521, 105.190], ["M9", 167.521, 89.190], ["M9", 167.521, 91.190], ["M9", 167.521, 93.190], ["M9", 167.521, 95.190], ["M9", 167.521, 97.190], ["M9", 167.521, 99.190], ["M9", 167.521, 101.190], ["M9", 167.521, 103.190], ["M9", 167.521, 105.190], ["M9", 175.521, 129.190], ["M9", 175.521, 131.190], ["M9", 175.521, 133.190], ["M9", 175.521, 135.190], ["M9", 175.521, 137.190], ["M9", 175.521, 139.190], ["M9", 175.521, 141.190], ["M9", 175.521, 143.190], ["M9", 175.521, 145.190], ["M9", 167.521, 129.190], ["M9", 167.521, 131.190], ["M9", 167.521, 133.190], ["M9", 167.521, 135.190], ["M9", 167.521, 137.190], ["M9", 167.521, 139.190], ["M9", 167.521, 141.190], ["M9", 167.521, 143.190], ["M9", 167.521, 145.190], ["M9", 175.521, 169.190], ["M9", 175.521, 171.190], ["M9", 175.521, 173.190], ["M9", 175.521, 175.190], ["M9", 175.521, 177.190], ["M9", 175.521, 179.190], ["M9", 175.521, 181.190], ["M9", 175.521, 183.190], ["M9", 175.521, 185.190], ["M9", 167.521, 169.190], ["M9", 167.521, 171.190], ["M9", 167.521, 173.190], ["M9", 167.521, 175.190], ["M9", 167.521, 177.190], ["M9", 167.521, 179.190], ["M9", 167.521, 181.190], ["M9", 167.521, 183.190], ["M9", 167.521, 185.190], ["M9", 215.521, 9.190], ["M9", 215.521, 11.190], ["M9", 215.521, 13.190], ["M9", 215.521, 15.190], ["M9", 215.521, 17.190], ["M9", 215.521, 19.190], ["M9", 215.521, 21.190], ["M9", 215.521, 23.190], ["M9", 215.521, 25.190], ["M9", 207.521, 9.190], ["M9", 207.521, 11.190], ["M9", 207.521, 13.190], ["M9", 207.521, 15.190], ["M9", 207.521, 17.190], ["M9", 207.521, 19.190], ["M9", 207.521, 21.190], ["M9", 207.521, 23.190], ["M9", 207.521, 25.190], ["M9", 215.521, 49.190], ["M9", 215.521, 51.190], ["M9", 215.521, 53.190], ["M9", 215.521, 55.190], ["M9", 215.521, 57.190], ["M9", 215.521, 59.190], ["M9", 215.521, 61.190], ["M9", 215.521, 63.190], ["M9", 215.521, 65.190], ["M9", 207.521, 49.190], ["M9", 207.521, 51.190], ["M9", 207.521, 53.190], ["M9", 207.521, 55.190], ["M9", 207.521, 57.190], ["M9", 207.521, 59.190], ["M9", 207.521, 61.190], ["M9", 207.521, 63.190], ["M9", 207.521, 65.190], ["M9", 215.521, 89.190], ["M9", 215.521, 91.190], ["M9", 215.521, 93.190], ["M9", 215.521, 95.190], ["M9", 215.521, 97.190], ["M9", 215.521, 99.190], ["M9", 215.521, 101.190], ["M9", 215.521, 103.190], ["M9", 215.521, 105.190], ["M9", 207.521, 89.190], ["M9", 207.521, 91.190], ["M9", 207.521, 93.190], ["M9", 207.521, 95.190], ["M9", 207.521, 97.190], ["M9", 207.521, 99.190], ["M9", 207.521, 101.190], ["M9", 207.521, 103.190], ["M9", 207.521, 105.190], ["M9", 215.521, 129.190], ["M9", 215.521, 131.190], ["M9", 215.521, 133.190], ["M9", 215.521, 135.190], ["M9", 215.521, 137.190], ["M9", 215.521, 139.190], ["M9", 215.521, 141.190], ["M9", 215.521, 143.190], ["M9", 215.521, 145.190], ["M9", 207.521, 129.190], ["M9", 207.521, 131.190], ["M9", 207.521, 133.190], ["M9", 207.521, 135.190], ["M9", 207.521, 137.190], ["M9", 207.521, 139.190], ["M9", 207.521, 141.190], ["M9", 207.521, 143.190], ["M9", 207.521, 145.190], ["M9", 215.521, 169.190], ["M9", 215.521, 171.190], ["M9", 215.521, 173.190], ["M9", 215.521, 175.190], ["M9", 215.521, 177.190], ["M9", 215.521, 179.190], ["M9", 215.521, 181.190], ["M9", 215.521, 183.190], ["M9", 215.521, 185.190], ["M9", 207.521, 169.190], ["M9", 207.521, 171.190], ["M9", 207.521, 173.190], ["M9", 207.521, 175.190], ["M9", 207.521, 177.190], ["M9", 207.521, 179.190], ["M9", 207.521, 181.190], ["M9", 207.521, 183.190], ["M9", 207.521, 185.190], ["M9", 255.521, 9.190], ["M9", 255.521, 11.190], ["M9", 255.521, 13.190], ["M9", 255.521, 15.190], ["M9", 255.521, 17.190], ["M9", 255.521, 19.190], ["M9", 255.521, 21.190], ["M9", 255.521, 23.190], ["M9", 255.521, 25.190], ["M9", 247.521, 9.190], ["M9", 247.521, 11.190], ["M9", 247.521, 13.190], ["M9", 247.521, 15.190], ["M9", 247.521, 17.190], ["M9", 247.521, 19.190], ["M9", 247.521, 21.190], ["M9", 247.521, 23.190], ["M9", 247.521, 25.190], ["M9", 255.521, 49.190], ["M9", 255.521, 51.190], ["M9", 255.521, 53.190], ["M9", 255.521, 55.190], ["M9", 255.521, 57.190], ["M9", 255.521, 59.190], ["M9", 255.521, 61.190], ["M9", 255.521, 63.190], ["M9", 255.521, 65.190], ["M9", 247.521, 49.190], ["M9", 247.521, 51.190], ["M9", 247.521, 53.190], ["M9", 247.521, 55.190], ["M9", 247.521, 57.190], ["M9", 247.521, 59.190], ["M9", 247.521, 61.190], ["M9", 247.521, 63.190], ["M9", 247.521, 65.190], ["M9", 255.521, 89.190], ["M9", 255.521, 91.190], ["M9", 255.521, 93.190], ["M9", 255.521, 95.190], ["M9", 255.521, 97.190], ["M9", 255.521, 99.190], ["M9", 255.521, 101.190], ["M9", 255.521, 103.190], ["M9", 255.521, 105.190], ["M9", 247.521, 89.190], ["M9", 247.521, 91.190], ["M9", 247.521, 93.190], ["M9", 247.521, 95.190], ["M9", 247.521, 97.190], ["M9", 247.521, 99.190], ["M9", 247.521, 101.190], ["M9", 247.521, 103.190], ["M9", 247.521, 105.190], ["M9", 255.521, 129.190], ["M9", 255.521, 131.190], ["M9", 255.521, 133.190], ["M9", 255.521, 135.190], ["M9", 255.521, 137.190], ["M9", 255.521, 139.190], ["M9", 255.521, 141.190], ["M9", 255.521, 143.190], ["M9", 255.521, 145.190], ["M9", 247.521, 129.190], ["M9", 247.521, 131.190], ["M9", 247.521, 133.190], ["M9", 247.521, 135.190], ["M9", 247.521, 137.190], ["M9", 247.521, 139.190], ["M9", 247.521, 141.190], ["M9", 247.521, 143.190], ["M9", 247.521, 145.190], ["M9", 255.521, 169.190], ["M9", 255.521, 171.190], ["M9", 255.521, 173.190], ["M9", 255.521, 175.190], ["M9", 255.521, 177.190], ["M9", 255.521, 179.190], ["M9", 255.521, 181.190], ["M9", 255.521, 183.190], ["M9", 255.521, 185.190], ["M9", 247.521, 169.190], ["M9", 247.521, 171.190], ["M9", 247.521, 173.190], ["M9", 247.521, 175.190], ["M9", 247.521, 177.190], ["M9", 247.521, 179.190], ["M9", 247.521, 181.190], ["M9", 247.521, 183.190], ["M9", 247.521, 185.190], ["M9", 295.521, 9.190], ["M9", 295.521, 11.190], ["M9", 295.521, 13.190], ["M9", 295.521, 15.190], ["M9", 295.521, 17.190], ["M9", 295.521, 19.190], ["M9", 295.521, 21.190], ["M9", 295.521, 23.190], ["M9", 295.521, 25.190], ["M9", 287.521, 9.190], ["M9", 287.521, 11.190], ["M9", 287.521, 13.190], ["M9", 287.521, 15.190], ["M9", 287.521, 17.190], ["M9", 287.521, 19.190], ["M9", 287.521, 21.190], ["M9", 287.521, 23.190], ["M9", 287.521, 25.190], ["M9", 295.521, 49.190], ["M9", 295.521, 51.190], ["M9", 295.521, 53.190], ["M9", 295.521, 55.190], ["M9", 295.521, 57.190], ["M9", 295.521, 59.190], ["M9", 295.521, 61.190], ["M9", 295.521, 63.190], ["M9", 295.521, 65.190], ["M9", 287.521, 49.190], ["M9", 287.521, 51.190], ["M9", 287.521, 53.190], ["M9", 287.521, 55.190], ["M9", 287.521, 57.190], ["M9", 287.521, 59.190], ["M9", 287.521, 61.190], ["M9", 287.521, 63.190], ["M9", 287.521, 65.190], ["M9", 295.521, 89.190], ["M9", 295.521, 91.190], ["M9", 295.521, 93.190], ["M9", 295.521, 95.190], ["M9", 295.521, 97.190], ["M9", 295.521, 99.190], ["M9", 295.521, 101.190], ["M9", 295.521, 103.190], ["M9", 295.521, 105.190], ["M9", 287.521, 89.190], ["M9", 287.521, 91.190], ["M9", 287.521, 93.190], ["M9", 287.521, 95.190], ["M9", 287.521, 97.190], ["M9", 287.521, 99.190], ["M9", 287.521, 101.190], ["M9", 287.521, 103.190], ["M9", 287.521, 105.190], ["M9", 295.521, 129.190], ["M9", 295.521, 131.190], ["M9", 295.521, 133.190], ["M9", 295.521, 135.190], ["M9", 295.521, 137.190], ["M9", 295.521, 139.190], ["M9", 295.521, 141.190], ["M9", 295.521, 143.190], ["M9", 295.521, 145.190], ["M9", 287.521, 129.190], ["M9", 287.521, 131.190], ["M9", 287.521, 133.190], ["M9", 287.521, 135.190], ["M9", 287.521, 137.190], ["M9", 287.521, 139.190], ["M9", 287.521, 141.190], ["M9", 287.521, 143.190], ["M9", 287.521, 145.190], ["M9", 295.521, 169.190], ["M9", 295.521, 171.190], ["M9", 295.521, 173.190], ["M9", 295.521, 175.190], ["M9", 295.521, 177.190], ["M9", 295.521, 179.190], ["M9", 295.521, 181.190], ["M9", 295.521, 183.190], ["M9", 295.521, 185.190], ["M9", 287.521, 169.190], ["M9", 287.521, 171.190], ["M9", 287.521, 173.190], ["M9", 287.521, 175.190], ["M9", 287.521, 177.190], ["M9", 287.521, 179.190], ["M9", 287.521, 181.190], ["M9", 287.521, 183.190], ["M9", 287.521, 185.190], ["M9", 335.521, 9.190], ["M9", 335.521, 11.190], ["M9", 335.521, 13.190], ["M9", 335.521, 15.190], ["M9", 335.521, 17.190], ["M9", 335.521, 19.190], ["M9", 335.521, 21.190], ["M9", 335.521, 23.190], ["M9", 335.521, 25.190], ["M9", 327.521, 9.190], ["M9", 327.521, 11.190], ["M9", 327.521, 13.190], ["M9", 327.521, 15.190], ["M9", 327.521, 17.190], ["M9", 327.521, 19.190], ["M9", 327.521, 21.190], ["M9", 327.521, 23.190], ["M9", 327.521, 25.190], ["M9", 335.521, 49.190], ["M9", 335.521, 51.190], ["M9", 335.521, 53.190], ["M9", 335.521, 55.190], ["M9", 335.521, 57.190], ["M9", 335.521, 59.190], ["M9", 335.521, 61.190], ["M9", 335.521, 63.190], ["M9", 335.521, 65.190], ["M9", 327.521, 49.190], ["M9", 327.521, 51.190], ["M9", 327.521, 53.190], ["M9", 327.521, 55.190], ["M9", 327.521, 57.190], ["M9", 327.521, 59.190], ["M9", 327.521, 61.190], ["M9", 327.521, 63.190], ["M9", 327.521, 65.190], ["M9", 335.521, 89.190], ["M9", 335.521, 91.190], ["M9", 335.521, 93.190], ["M9", 335.521, 95.190], ["M9", 335.521, 97.190], ["M9", 335.521, 99.190], ["M9", 335.521, 101.190], ["M9", 335.521, 103.190], ["M9", 335.521, 105.190], ["M9", 327.521, 89.190], ["M9", 327.521, 91.190], ["M9", 327.521, 93.190], ["M9", 327.521, 95.190], ["M9", 327.521, 97.190], ["M9", 327.521, 99.190], ["M9", 327.521, 101.190], ["M9", 327.521, 103.190], ["M9", 327.521, 105.190], ["M9", 335.521, 129.190], ["M9", 335.521, 131.190], ["M9", 335.521, 133.190], ["M9", 335.521, 135.190], ["M9", 335.521, 137.190], ["M9", 335.521, 139.190], ["M9", 335.521, 141.190], ["M9", 335.521, 143.190], ["M9", 335.521, 145.190], ["M9", 327.521, 129.190], ["M9", 327.521, 131.190], ["M9", 327.521, 133.190], ["M9", 327.521, 135.190], ["M9", 327.521, 137.190], ["M9", 327.521, 139.190], ["M9", 327.521, 141.190], ["M9", 327.521, 143.190], ["M9", 327.521, 145.190], ["M9", 335.521, 169.190], ["M9", 335.521, 171.190], ["M9", 335.521, 173.190], ["M9", 335.521, 175.190], ["M9", 335.521, 177.190], ["M9", 335.521, 179.190], ["M9", 335.521, 181.190], ["M9", 335.521, 183.190], ["M9", 335.521, 185.190], ["M9", 327.521, 169.190], ["M9", 327.521, 171.190], ["M9", 327.521, 173.190], ["M9", 327.521, 175.190], ["M9", 327.521, 177.190], ["M9", 327.521, 179.190], ["M9", 327.521, 181.190], ["M9", 327.521, 183.190], ["M9", 327.521, 185.190]]
sources.VSS = [["M9", 35.521, 29.190], ["M9", 35.521, 31.190], ["M9", 35.521, 33.190], ["M9", 35.521, 35.190], ["M9", 35.521, 37.190], ["M9", 35.521, 39.190], ["M9", 35.521, 41.190], ["M9", 35.521, 43.190], ["M9", 35.521, 45.190], ["M9", 27.521, 29.190], ["M9", 27.521, 31.190], ["M9", 27.521, 33.190], ["M9", 27.521, 35.190], ["M9", 27.521, 37.190], ["M9", 27.521, 39.190], ["M9", 27.521, 41.190], ["M9", 27.521, 43.190], ["M9", 27.521, 45.190], ["M9", 35.521, 69.190], ["M9", 35.521, 71.190], ["M9", 35.521, 73.190], ["M9", 35.521, 75.190], ["M9", 35.521, 77.190], ["M9", 35.521, 79.190], ["M9", 35.521, 81.190], ["M9", 35.521, 83.190], ["M9", 35.521, 85.190], ["M9", 27.521, 69.190], ["M9", 27.521, 71.190], ["M9", 27.521, 73.190], ["M9", 27.521, 75.190], ["M9", 27.521, 77.190], ["M9", 27.521, 79.190], ["M9", 27.521, 81.190], ["M9", 27.521, 83.190], ["M9", 27.521, 85.190], ["M9", 35.521, 109.190], ["M9", 35.521, 111.190], ["M9", 35.521, 113.190], ["M9", 35.521, 115.190], ["M9", 35.521, 117.190], ["M9", 35.521, 119.190], ["M9", 35.521, 121.190], ["M9", 35.521, 123.190], ["M9", 35.521, 125.190], ["M9", 27.521, 109.190], ["M9", 27.521, 111.190], ["M9", 27.521, 113.190], ["M9", 27.521, 115.190], ["M9", 27.521, 117.190], ["M9", 27.521, 119.190], ["M9", 27.521, 121.190], ["M9", 27.521, 123.190], ["M9", 27.521, 125.190], ["M9", 35.521, 149.190], ["M9", 35.521, 151.190], ["M9", 35.521, 153.190], ["M9", 35.521, 155.190], ["M9", 35.521, 157.190], ["M9", 35.521, 159.190], ["M9", 35.521, 161.190], ["M9", 35.521, 163.190], ["M9", 35.521, 165.190], ["M9", 27.521, 149.190], ["M9", 27.521, 151.190], ["M9", 27.521, 153.190], ["M9", 27.521, 155.190], ["M9", 27.521, 157.190], ["M9", 27.521, 159.190], ["M9", 27.521, 161.190], ["M9", 27.521, 163.190], ["M9", 27.521, 165.190], ["M9", 35.521, 189.190], ["M9", 35.521, 191.190], ["M9", 35.521, 193.190], ["M9", 35.521, 195.190], ["M9", 35.521, 197.190], ["M9", 35.521, 199.190], ["M9", 35.521, 201.190], ["M9", 35.521, 203.190], ["M9", 35.521, 205.190], ["M9", 27.521, 189.190], ["M9", 27.521, 191.190], ["M9", 27.521, 193.190], ["M9", 27.521, 195.190], ["M9", 27.521, 197.190], ["M9", 27.521, 199.190], ["M9", 27.521, 201.190], ["M9", 27.521, 203.190], ["M9", 27.521, 205.190], ["M9", 75.521, 29.190], ["M9", 75.521, 31.190], ["M9", 75.521, 33.190], ["M9", 75.521, 35.190], ["M9", 75.521, 37.190], ["M9", 75.521, 39.190], ["M9", 75.521, 41.190], ["M9", 75.521, 43.190], ["M9", 75.521, 45.190], ["M9", 67.521, 29.190], ["M9", 67.521, 31.190], ["M9", 67.521, 33.190], ["M9", 67.521, 35.190], ["M9", 67.521, 37.190], ["M9", 67.521, 39.190], ["M9", 67.521, 41.190], ["M9", 67.521, 43.190], ["M9", 67.521, 45.190], ["M9", 75.521, 69.190], ["M9", 75.521, 71.190], ["M9", 75.521, 73.190], ["M9", 75.521, 75.190], ["M9", 75.521, 77.190], ["M9", 75.521, 79.190], ["M9", 75.521, 81.190], ["M9", 75.521, 83.190], ["M9", 75.521, 85.190], ["M9", 67.521, 69.190], ["M9", 67.521, 71.190], ["M9", 67.521, 73.190], ["M9", 67.521, 75.190], ["M9", 67.521, 77.190], ["M9", 67.521, 79.190], ["M9", 67.521, 81.190], ["M9", 67.521, 83.190], ["M9", 67.521, 85.190], ["M9", 75.521, 109.190], ["M9", 75.521, 111.190], ["M9", 75.521, 113.190], ["M9", 75.521, 115.190], ["M9", 75.521, 117.190], ["M9", 75.521, 119.190], ["M9", 75.521, 121.190], ["M9", 75.521, 123.190], ["M9", 75.521, 125.190], ["M9", 67.521, 109.190], ["M9", 67.521, 111.190], ["M9", 67.521, 113.190], ["M9", 67.521, 115.190], ["M9", 67.521, 117.190], ["M9", 67.521, 119.190], ["M9", 67.521, 121.190], ["M9", 67.521, 123.190], ["M9", 67.521, 125.190], ["M9", 75.521, 149.190], ["M9", 75.521, 151.190], ["M9", 75.521, 153.190], ["M9", 75.521, 155.190], ["M9", 75.521, 157.190], ["M9", 75.521, 159.190], ["M9", 75.521, 161.190], ["M9", 75.521, 163.190], ["M9", 75.521, 165.190], ["M9", 67.521, 149.190], ["M9", 67.521, 151.190], ["M9", 67.521, 153.190], ["M9", 67.521, 155.190], ["M9", 67.521, 157.190], ["M9", 67.521, 159.190], ["M9", 67.521, 161.190], ["M9", 67.521, 163.190], ["M9", 67.521, 165.190], ["M9", 75.521, 189.190], ["M9", 75.521, 191.190], ["M9", 75.521, 193.190], ["M9", 75.521, 195.190], ["M9", 75.521, 197.190], ["M9", 75.521, 199.190], ["M9", 75.521, 201.190], ["M9", 75.521, 203.190], ["M9", 75.521, 205.190], ["M9", 67.521, 189.190], ["M9", 67.521, 191.190], ["M9", 67.521, 193.190], ["M9", 67.521, 195.190], ["M9", 67.521, 197.190], ["M9", 67.521, 199.190], ["M9", 67.521, 201.190], ["M9", 67.521, 203.190], ["M9", 67.521, 205.190], ["M9", 115.521, 29.190], ["M9", 115.521, 31.190], ["M9", 115.521, 33.190], ["M9", 115.521, 35.190], ["M9", 115.521, 37.190], ["M9", 115.521, 39.190], ["M9", 115.521, 41.190], ["M9", 115.521, 43.190], ["M9", 115.521, 45.190], ["M9", 107.521, 29.190], ["M9", 107.521, 31.190], ["M9", 107.521, 33.190], ["M9", 107.521, 35.190], ["M9", 107.521, 37.190], ["M9", 107.521, 39.190], ["M9", 107.521, 41.190], ["M9", 107.521, 43.190], ["M9", 107.521, 45.190], ["M9", 115.521, 69.190], ["M9", 115.521, 71.190], ["M9", 115.521, 73.190], ["M9", 115.521, 75.190], ["M9", 115.521, 77.190], ["M9", 115.521, 79.190], ["M9", 115.521, 81.190], ["M9", 115.521, 83.190], ["M9", 115.521, 85.190], ["M9", 107.521, 69.190], ["M9", 107.521, 71.190], ["M9", 107.521, 73.190], ["M9", 107.521, 75.190], ["M9", 107.521, 77.190], ["M9", 107.521, 79.190], ["M9", 107.521, 81.190], ["M9", 107.521, 83.190], ["M9", 107.521, 85.190], ["M9", 115.521, 109.190], ["M9", 115.521, 111.190], ["M9", 115.521, 113.190], ["M9", 115.521, 115.190], ["M9", 115.521, 117.190], ["M9", 115.521, 119.190], ["M9", 115.521, 121.190], ["M9", 115.521, 123.190], ["M9", 115.521, 125.190], ["M9", 107.521, 109.190], ["M9", 107.521, 111.190], ["M9", 107.521, 113.190], ["M9", 107.521, 115.190], ["M9", 107.521, 117.190], ["M9", 107.521, 119.190], ["M9", 107.521, 121.190], ["M9", 107.521, 123.190], ["M9", 107.521, 125.190], ["M9", 115.521, 149.190], ["M9", 115.521, 151.190], ["M9", 115.521, 153.190], ["M9", 115.521, 155.190], ["M9", 115.521, 157.190], ["M9", 115.521, 159.190], ["M9", 115.521, 161.190], ["M9", 115.521, 163.190], ["M9", 115.521, 165.190], ["M9", 107.521, 149.190], ["M9", 107.521, 151.190], ["M9", 107.521, 153.190], ["M9", 107.521, 155.190], ["M9", 107.521, 157.190], ["M9", 107.521, 159.190], ["M9", 107.521, 161.190], ["M9", 107.521, 163.190], ["M9", 107.521, 165.190], ["M9", 115.521, 189.190], ["M9", 115.521, 191.190], ["M9", 115.521, 193.190], ["M9", 115.521, 195.190], ["M9", 115.521, 197.190], ["M9", 115.521, 199.190], ["M9", 115.521, 201.190], ["M9", 115.521, 203.190], ["M9", 115.521, 205.190], ["M9", 107.521, 189.190], ["M9", 107.521, 191.190], ["M9", 107.521, 193.190], ["M9", 107.521, 195.190], ["M9", 107.521, 197.190], ["M9", 107.521, 199.190], ["M9", 107.521, 201.190], ["M9", 107.521, 203.190], ["M9", 107.521, 205.190], ["M9", 155.521, 29.190], ["M9", 155.521, 31.190], ["M9", 155.521, 33.190], ["M9", 155.521, 35.190], ["M9", 155.521, 37.190], ["M9", 155.521, 39.190], ["M9", 155.521, 41.190], ["M9", 155.521, 43.190], ["M9", 155.521, 45.190], ["M9", 147.521, 29.190], ["M9", 147.521, 31.190], ["M9", 147.521, 33.190], ["M9", 147.521, 35.190], ["M9", 147.521, 37.190], ["M9", 147.521, 39.190], ["M9", 147.521, 41.190], ["M9", 147.521, 43.190], ["M9", 147.521, 45.190], ["M9", 155.521, 69.190], ["M9", 155.521, 71.190], ["M9", 155.521, 73.190], ["M9", 155.521, 75.190], ["M9", 155.521, 77.190], ["M9", 155.521, 79.190], ["M9", 155.521, 81.190], ["M9", 155.521, 83.190], ["M9", 155.521, 85.190], ["M9", 147.521, 69.190], ["M9", 147.521, 71.190], ["M9", 147.521, 73.190], ["M9", 147.521, 75.190], ["M9", 147.521, 77.190], ["M9", 147.521, 79.190], ["M9", 147.521, 81.190], ["M9", 147.521, 83.190], ["M9", 147.521, 85.190], ["M9", 155.521, 109.190], ["M9", 155.521, 111.190], ["M9", 155.521, 113.190], ["M9", 155.521, 115.190], ["M9", 155.521, 117.190], ["M9", 155.521, 119.190], ["M9", 155.521, 121.190], ["M9", 155.521, 123.190], ["M9", 155.521, 125.190], ["M9", 147.521, 109.190], ["M9", 147.521, 111.190], ["M9", 147.521, 113.190], ["M9", 147.521, 115.190], ["M9", 147.521, 117.190], ["M9", 147.521, 119.190], ["M9", 147.521, 121.190], ["M9", 147.521, 123.190], ["M9", 147.521, 125.190], ["M9", 155.521, 149.190], ["M9", 155.521, 151.190], ["M9", 155.521, 153.190], ["M9", 155.521, 155.190], ["M9", 155.521, 157.190], ["M9", 155.521, 159.190], ["M9", 155.521, 161.190], ["M9", 155.521, 163.190], ["M9", 155.521, 165.190], ["M9", 147.521, 149.190], ["M9", 147.521, 151.190], ["M9", 147.521, 153.190], ["M9", 147.521, 155.190], ["M9", 147.521, 157.190], ["M9", 147.521, 159.190], ["M9", 147.521, 161.190], ["M9", 147.521, 163.190], ["M9", 147.521, 165.190], ["M9", 155.521, 189.190], ["M9", 155.521, 191.190], ["M9", 155.521, 193.190], ["M9", 155.521, 195.190], ["M9", 155.521, 197.190], ["M9", 155.521, 199.190], ["M9", 155.521, 201.190], ["M9", 155.521, 203.190], ["M9", 155.521, 205.190], ["M9", 147.521, 189.190], ["M9", 147.521, 191.190], ["M9", 147.521, 193.190], ["M9", 147.521, 195.190], ["M9", 147.521, 197.190], ["M9", 147.521, 199.190], ["M9", 147.521, 201.190], ["M9", 147.521, 203.190], ["M9", 147.521, 205.190], ["M9", 195.521, 29.190], ["M9", 195.521, 31.190], ["M9", 195.521, 33.190], ["M9", 195.521, 35.190], ["M9", 195.521, 37.190], ["M9", 195.521, 39.190], ["M9", 195.521, 41.190], ["M9", 195.521, 43.190], ["M9", 195.521, 45.190], ["M9", 187.521, 29.190], ["M9", 187.521, 31.190], ["M9", 187.521, 33.190], ["M9", 187.521, 35.190], ["M9", 187.521, 37.190], ["M9", 187.521, 39.190], ["M9", 187.521, 41.190], ["M9", 187.521, 43.190], ["M9", 187.521, 45.190], ["M9", 195.521, 69.190], ["M9", 195.521, 71.190], ["M9", 195.521, 73.190], ["M9", 195.521, 75.190], ["M9", 195.521, 77.190], ["M9", 195.521, 79.190], ["M9", 195.521, 81.190], ["M9", 195.521, 83.190], ["M9", 195.521, 85.190], ["M9", 187.521, 69.190], ["M9", 187.521, 71.190], ["M9", 187.521, 73.190], ["M9", 187.521, 75.190], ["M9", 187.521, 77.190], ["M9", 187.521, 79.190], ["M9", 187.521, 81.190], ["M9", 187.521, 83.190], ["M9", 187.521, 85.190], ["M9", 195.521, 109.190], ["M9", 195.521, 111.190], ["M9", 195.521, 113.190], ["M9", 195.521, 115.190], ["M9", 195.521, 117.190], ["M9", 195.521, 119.190], ["M9", 195.521, 121.190], ["M9", 195.521, 123.190], ["M9", 195.521, 125.190], ["M9", 187.521, 109.190], ["M9", 187.521, 111.190], ["M9", 187.521, 113.190], ["M9", 187.521, 115.190], ["M9", 187.521, 117.190], ["M9", 187.521, 119.190], ["M9", 187.521, 121.190], ["M9", 187.521, 123.190], ["M9", 187.521, 125.190], ["M9", 195.521, 149.190], ["M9", 195.521, 151.190], ["M9", 195.521, 153.190], ["M9", 195.521, 155.190], ["M9", 195.521, 157.190], ["M9", 195.521, 159.190], ["M9", 195.521, 161.190], ["M9", 195.521, 163.190], ["M9", 195.521, 165.190], ["M9", 187.521, 149.190], ["M9", 187.521, 151.190], ["M9", 187.521, 153.190], ["M9", 187.521, 155.190], ["M9", 187.521, 157.190], ["M9", 187.521, 159.190], ["M9", 187.521, 161.190], ["M9", 187.521, 163.190], ["M9", 187.521, 165.190], ["M9", 195.521, 189.190], ["M9", 195.521, 191.190], ["M9", 195.521, 193.190], ["M9", 195.521, 195.190], ["M9", 195.521, 197.190], ["M9", 195.521, 199.190], ["M9", 195.521, 201.190], ["M9", 195.521, 203.190], ["M9", 195.521, 205.190], ["M9", 187.521, 189.190], ["M9", 187.521, 191.190], ["M9", 187.521, 193.190], ["M9", 187.521, 195.190], ["M9", 187.521, 197.190], ["M9", 187.521, 199.190], ["M9", 187.521, 201.190], ["M9", 187.521, 203.190], ["M9", 187.521, 205.190], ["M9", 235.521, 29.190], ["M9", 235.521, 31.190], ["M9", 235.521, 33.190], ["M9", 235.521, 35.190], ["M9", 235.521, 37.190], ["M9", 235.521, 39.190], ["M9", 235.521, 41.190], ["M9", 235.521, 43.190], ["M9", 235.521, 45.190], ["M9", 227.521, 29.190], ["M9", 227.521, 31.190], ["M9", 227.521, 33.190], ["M9", 227.521, 35.190], ["M9", 227.521, 37.190], ["M9", 227.521, 39.190], ["M9", 227.521, 41.190], ["M9", 227.521, 43.190], ["M9", 227.521, 45.190], ["M9", 235.521, 69.190], ["M9", 235.521, 71.190], ["M9", 235.521, 73.190], ["M9", 235.521, 75.190], ["M9", 235.521, 77.190], ["M9", 235.521, 79.190], ["M9", 235.521, 81.190], ["M9", 235.521, 83.190], ["M9", 235.521, 85.190], ["M9", 227.521, 69.190], ["M9", 227.521, 71.190], ["M9", 227.521, 73.190], ["M9", 227.521, 75.190], ["M9", 227.521, 77.190], ["M9", 227.521, 79.190], ["M9", 227.521, 81.190], ["M9", 227.521, 83.190], ["M9", 227.521, 85.190], ["M9", 235.521, 109.190], ["M9", 235.521, 111.190], ["M9", 235.521, 113.190], ["M9", 235.521, 115.190], ["M9", 235.521, 117.190], ["M9", 235.521, 119.190], ["M9", 235.521, 121.190], ["M9", 235.521, 123.190], ["M9", 235.521, 125.190], ["M9", 227.521, 109.190], ["M9", 227.521, 111.190], ["M9", 227.521, 113.190], ["M9", 227.521, 115.190], ["M9", 227.521, 117.190], ["M9", 227.521, 119.190], ["M9", 227.521, 121.190], ["M9", 227.521, 123.190], ["M9", 227.521, 125.190], ["M9", 235.521, 149.190], ["M9", 235.521, 151.190], ["M9", 235.521, 153.190], ["M9", 235.521, 155.190], ["M9", 235.521, 157.190], ["M9", 235.521, 159.190], ["M9", 235.521, 161.190], ["M9", 235.521, 163.190], ["M9", 235.521, 165.190], ["M9", 227.521, 149.190], ["M9", 227.521, 151.190], ["M9", 227.521, 153.190], ["M9", 227.521, 155.190], ["M9", 227.521, 157.190], ["M9", 227.521, 159.190], ["M9", 227.521, 161.190], ["M9", 227.521, 163.190], ["M9", 227.521, 165.190], ["M9", 235.521, 189.190], ["M9", 235.521, 191.190], ["M9", 235.521, 193.190], ["M9", 235.521, 195.190], ["M9", 235.521, 197.190], ["M9", 235.521, 199.190], ["M9", 235.521, 201.190], ["M9", 235.521, 203.190], ["M9", 235.521, 205.190], ["M9", 227.521, 189.190], ["M9", 227.521, 191.190], ["M9", 227.521, 193.190], ["M9", 227.521, 195.190], ["M9", 227.521, 197.190], ["M9", 227.521, 199.190], ["M9", 227.521, 201.190], ["M9", 227.521, 203.190], ["M9", 227.521, 205.190], ["M9", 275.521, 29.190], ["M9", 275.521, 31.190], ["M9", 275.521, 33.190], ["M9", 275.521, 35.190], ["M9", 275.521, 37.190], ["M9", 275.521, 39.190], ["M9", 275.521, 41.190], ["M9", 275.521, 43.190], ["M9", 275.521, 45.190], ["M9", 267.521, 29.190], ["M9", 267.521, 31.190], ["M9", 267.521, 33.190], ["M9", 267.521, 35.190], ["M9", 267.521, 37.190], ["M9", 267.521, 39.190], ["M9", 267.521, 41.190], ["M9", 267.521, 43.190], ["M9", 267.521, 45.190], ["M9", 275.521, 69.190], ["M9", 275.521, 71.190], ["M9", 275.521, 73.190], ["M9", 275.521, 75.190], ["M9", 275.521, 77.190], ["M9", 275.521, 79.190], ["M9", 275.521, 81.190], ["M9", 275.521, 83.190], ["M9", 275.521, 85.190], ["M9", 267.521, 69.190], ["M9", 267.521, 71.190], ["M9", 267.521, 73.190], ["M9", 267.521, 75.190], ["M9", 267.521, 77.190], ["M9", 267.521, 79.190], ["M9", 267.521, 81.190], ["M9", 267.521, 83.190], ["M9", 267.521, 85.190], ["M9", 275.521, 109.190], ["M9", 275.521, 111.190], ["M9", 275.521, 113.190], ["M9", 275.521, 115.190], ["M9", 275.521, 117.190], ["M9", 275.521, 119.190], ["M9", 275.521, 121.190], ["M9", 275.521, 123.190], ["M9", 275.521, 125.190], ["M9", 267.521, 109.190], ["M9", 267.521, 111.190], ["M9", 267.521, 113.190], ["M9", 267.521, 115.190], ["M9", 267.521, 117.190], ["M9", 267.521, 119.190], ["M9", 267.521, 121.190], ["M9", 267.521, 123.190], ["M9", 267.521, 125.190], ["M9", 275.521, 149.190], ["M9", 275.521, 151.190], ["M9", 275.521, 153.190], ["M9", 275.521, 155.190], ["M9", 275.521, 157.190], ["M9", 275.521, 159.190], ["M9", 275.521, 161.190], ["M9", 275.521, 163.190], ["M9", 275.521, 165.190], ["M9", 267.521, 149.190], ["M9", 267.521, 151.190], ["M9", 267.521, 153.190], ["M9", 267.521, 155.190], ["M9", 267.521, 157.190], ["M9", 267.521, 159.190], ["M9", 267.521, 161.190], ["M9", 267.521, 163.190], ["M9", 267.521, 165.190], ["M9", 275.521, 189.190], ["M9", 275.521, 191.190], ["M9", 275.521, 193.190], ["M9", 275.521, 195.190], ["M9", 275.521, 197.190], ["M9", 275.521, 199.190], ["M9", 275.521, 201.190], ["M9", 275.521, 203.190], ["M9", 275.521, 205.190], ["M9", 267.521, 189.190], ["M9", 267.521, 191.190], ["M9", 267.521, 193.190], ["M9", 267.521, 195.190], ["M9", 267.521, 197.190], ["M9", 267.521, 199.190], ["M9", 267.521, 201.190], ["M9", 267.521, 203.190], ["M9", 267.521, 205.190], ["M9", 315.521, 29.190], ["M9", 315.521, 31.190], ["M9", 315.521, 33.190], ["M9", 315.521, 35.190], ["M9", 315.521, 37.190], ["M9", 315.521, 39.190], ["M9", 315.521, 41.190], ["M9", 315.521, 43.190], ["M9", 315.521, 45.190], ["M9", 307.521, 29.190], ["M9", 307.521, 31.190], ["M9", 307.521, 33.190], ["M9", 307.521, 35.190], ["M9", 307.521, 37.190], ["M9", 307.521, 39.190], ["M9", 307.521, 41.190], ["M9", 307.521, 43.190], ["M9", 307.521, 45.190], ["M9", 315.521, 69.190], ["M9", 315.521, 71.190], ["M9", 315.521, 73.190], ["M9", 315.521, 75.190], ["M9", 315.521, 77.190], ["M9", 315.521, 79.190], ["M9", 315.521, 81.190], ["M9", 315.521, 83.190], ["M9", 315.521, 85.190], ["M9", 307.521, 69.190], ["M9", 307.521, 71.190], ["M9", 307.521, 73.190], ["M9", 307.521, 75.190], ["M9", 307.521, 77.190], ["M9", 307.521, 79.190], ["M9", 307.521, 81.190], ["M9", 307.521, 83.190], ["M9", 307.521, 85.190], ["M9", 315.521, 109.190], ["M9", 315.521, 111.190], ["M9", 315.521, 113.190], ["M9", 315.521, 115.190], ["M9", 315.521, 117.190], ["M9", 315.521, 119.190], ["M9", 315.521, 121.190], ["M9", 315.521, 123.190], ["M9", 315.521, 125.190], ["M9", 307.521, 109.190], ["M9", 307.521, 111.190], ["M9", 307.521, 113.190], ["M9", 307.521, 115.190], ["M9", 307.521, 117.190], ["M9", 307.521, 119.190], ["M9", 307.521, 121.190], ["M9", 307.521, 123.190], ["M9", 307.521, 125.190], ["M9", 315.521, 149.190], ["M9", 315.521, 151.190], ["M9", 315.521, 153.190], ["M9", 315.521, 155.190], ["M9", 315.521, 157.190], ["M9", 315.521, 159.190], ["M9", 315.521, 161.190], ["M9", 315.521, 163.190], ["M9", 315.521, 165.190], ["M9", 307.521, 149.190], ["M9", 307.521, 151.190], ["M9", 307.521, 153.190], ["M9", 307.521, 155.190], ["M9", 307.521, 157.190], ["M9", 307.521, 159.190], ["M9", 307.521, 161.190], ["M9", 307.521, 163.190], ["M9", 307.521, 165.190], ["M9", 315.521, 189.190], ["M9", 315.521, 191.190], ["M9", 315.521, 193.190], ["M9", 315.521, 195.190], ["M9", 315.521, 197.190], ["M9", 315.521, 199.190], ["M9", 315.521, 201.190], ["M9", 315.521, 203.190], ["M9", 315.521, 205.190], ["M9", 307.521, 189.190], ["M9", 307.521, 191.190], ["M9", 307.521, 193.190], ["M9", 307.521, 195.190], ["M9", 307.521, 197.190], ["M9", 307.521, 199.190], ["M9", 307.521, 201.190], ["M9", 307.521, 203.190], ["M9", 307.521, 205.190], ["M9", 355.521, 29.190], ["M9", 355.521, 31.190], ["M9", 355.521, 33.190], ["M9", 355.521, 35.190], ["M9", 355.521, 37.190], ["M9", 355.521, 39.190], ["M9", 355.521, 41.190], ["M9", 355.521, 43.190], ["M9", 355.521, 45.190], ["M9", 347.521, 29.190], ["M9", 347.521, 31.190], ["M9", 347.521, 33.190], ["M9", 347.521, 35.190], ["M9", 347.521, 37.190], ["M9", 347.521, 39.190], ["M9", 347.521, 41.190], ["M9", 347.521, 43.190], ["M9", 347.521, 45.190], ["M9", 355.521, 69.190], ["M9", 355.521, 71.190], ["M9", 355.521, 73.190], ["M9", 355.521, 75.190], ["M9", 355.521, 77.190], ["M9", 355.521, 79.190], ["M9", 355.521, 81.190], ["M9", 355.521, 83.190], ["M9", 355.521, 85.190], ["M9", 347.521, 69.190], ["M9", 347.521, 71.190], ["M9", 347.521, 73.190], ["M9", 347.521, 75.190], ["M9", 347.521, 77.190], ["M9", 347.521, 79.190], ["M9", 347.521, 81.190], ["M9", 347.521, 83.190], ["M9", 347.521, 85.190], ["M9", 355.521, 109.190], ["M9", 355.521, 111.190], ["M9", 355.521, 113.190], ["M9", 355.521, 115.190], ["M9", 355.521, 117.190], ["M9", 355.521, 119.190], ["M9", 355.521, 121.190], ["M9", 355.521, 123.190], ["M9", 355.521, 125.190], ["M9", 347.521, 109.190], ["M9", 347.521, 111.190], ["M9", 347.521, 113.190], ["M9", 347.521, 115.190], ["M9", 347.521, 117.190], ["M9", 347.521, 119.190], ["M9", 347.521, 121.190], ["M9", 347.521, 123.190], ["M9", 347.521, 125.190], ["M9", 355.521, 149.190], ["M9", 355.521, 151.190], ["M9", 355.521, 153.190], ["M9", 355.521, 155.190], ["M9", 355.521, 157.190], ["M9", 355.521, 159.190], ["M9", 355.521, 161.190], ["M9", 355.521, 163.190], ["M9", 355.521, 165.190], ["M9", 347.521, 149.190], ["M9", 347.521, 151.190], ["M9", 347.521, 153.190], ["M9", 347.521, 155.190], ["M9", 347.521, 157.190], ["M9", 347.521, 159.190], ["M9", 347.521, 161.190], ["M9", 347.521, 163.190], ["M9", 347.521, 165.190], ["M9", 355.521, 189.190], ["M9", 355.521, 191.190], ["M9", 355.521, 193.190], ["M9", 355.521, 195.190], ["M9", 355.521, 197.190], ["M9", 355.521, 199.190], ["M9", 355.521, 201.190], ["M9", 355.521, 203.190], ["M9", 355.521, 205.190], ["M9", 347.521, 189.190], ["M9", 347.521, 191.190], ["M9", 347.521, 193.190], ["M9", 347.521, 195.190], ["M9", 347.521, 197.190], ["M9", 347.521, 199.190], ["M9", 347.521, 201.190], ["M9", 347.521, 203.190], ["M9", 347.521, 205.190]]
