# written by scripts/bump_sources.tcl from the placed database
[power]
sources.VDD = [["M9", 17.280, 18.080], ["M9", 17.280, 19.080], ["M9", 17.280, 20.080], ["M9", 17.280, 21.080], ["M9", 17.280, 22.080], ["M9", 17.280, 23.080], ["M9", 17.280, 24.080], ["M9", 17.280, 25.080], ["M9", 17.280, 26.080], ["M9", 17.280, 27.080], ["M9", 17.280, 28.080], ["M9", 17.280, 29.080], ["M9", 17.280, 30.080], ["M9", 17.280, 31.080], ["M9", 17.280, 32.080], ["M9", 17.280, 33.080], ["M9", 17.280, 34.080], ["M9", 17.280, 68.080], ["M9", 17.280, 69.080], ["M9", 17.280, 70.080], ["M9", 17.280, 71.080], ["M9", 17.280, 72.080], ["M9", 17.280, 73.080], ["M9", 17.280, 74.080], ["M9", 17.280, 75.080], ["M9", 17.280, 76.080], ["M9", 17.280, 77.080], ["M9", 17.280, 78.080], ["M9", 17.280, 79.080], ["M9", 17.280, 80.080], ["M9", 17.280, 81.080], ["M9", 17.280, 82.080], ["M9", 17.280, 83.080], ["M9", 17.280, 84.080], ["M9", 17.280, 118.080], ["M9", 17.280, 119.080], ["M9", 17.280, 120.080], ["M9", 17.280, 121.080], ["M9", 17.280, 122.080], ["M9", 17.280, 123.080], ["M9", 17.280, 124.080], ["M9", 17.280, 125.080], ["M9", 17.280, 126.080], ["M9", 17.280, 127.080], ["M9", 17.280, 128.080], ["M9", 17.280, 129.080], ["M9", 17.280, 130.080], ["M9", 17.280, 131.080], ["M9", 17.280, 132.080], ["M9", 17.280, 133.080], ["M9", 17.280, 134.080], ["M9", 17.280, 168.080], ["M9", 17.280, 169.080], ["M9", 17.280, 170.080], ["M9", 17.280, 171.080], ["M9", 17.280, 172.080], ["M9", 17.280, 173.080], ["M9", 17.280, 174.080], ["M9", 17.280, 175.080], ["M9", 17.280, 176.080], ["M9", 17.280, 177.080], ["M9", 17.280, 178.080], ["M9", 17.280, 179.080], ["M9", 17.280, 180.080], ["M9", 17.280, 181.080], ["M9", 17.280, 182.080], ["M9", 17.280, 183.080], ["M9", 17.280, 184.080], ["M9", 82.080, 18.080], ["M9", 82.080, 19.080], ["M9", 82.080, 20.080], ["M9", 82.080, 21.080], ["M9", 82.080, 22.080], ["M9", 82.080, 23.080], ["M9", 82.080, 24.080], ["M9", 82.080, 25.080], ["M9", 82.080, 26.080], ["M9", 82.080, 27.080], ["M9", 82.080, 28.080], ["M9", 82.080, 29.080], ["M9", 82.080, 30.080], ["M9", 82.080, 31.080], ["M9", 82.080, 32.080], ["M9", 82.080, 33.080], ["M9", 82.080, 34.080], ["M9", 82.080, 68.080], ["M9", 82.080, 69.080], ["M9", 82.080, 70.080], ["M9", 82.080, 71.080], ["M9", 82.080, 72.080], ["M9", 82.080, 73.080], ["M9", 82.080, 74.080], ["M9", 82.080, 75.080], ["M9", 82.080, 76.080], ["M9", 82.080, 77.080], ["M9", 82.080, 78.080], ["M9", 82.080, 79.080], ["M9", 82.080, 80.080], ["M9", 82.080, 81.080], ["M9", 82.080, 82.080], ["M9", 82.080, 83.080], ["M9", 82.080, 84.080], ["M9", 82.080, 118.080], ["M9", 82.080, 119.080], ["M9", 82.080, 120.080], ["M9", 82.080, 121.080], ["M9", 82.080, 122.080], ["M9", 82.080, 123.080], ["M9", 82.080, 124.080], ["M9", 82.080, 125.080], ["M9", 82.080, 126.080], ["M9", 82.080, 127.080], ["M9", 82.080, 128.080], ["M9", 82.080, 129.080], ["M9", 82.080, 130.080], ["M9", 82.080, 131.080], ["M9", 82.080, 132.080], ["M9", 82.080, 133.080], ["M9", 82.080, 134.080], ["M9", 82.080, 168.080], ["M9", 82.080, 169.080], ["M9", 82.080, 170.080], ["M9", 82.080, 171.080], ["M9", 82.080, 172.080], ["M9", 82.080, 173.080], ["M9", 82.080, 174.080], ["M9", 82.080, 175.080], ["M9", 82.080, 176.080], ["M9", 82.080, 177.080], ["M9", 82.080, 178.080], ["M9", 82.080, 179.080], ["M9", 82.080, 180.080], ["M9", 82.080, 181.080], ["M9", 82.080, 182.080], ["M9", 82.080, 183.080], ["M9", 82.080, 184.080], ["M9", 125.280, 18.080], ["M9", 125.280, 19.080], ["M9", 125.280, 20.080], ["M9", 125.280, 21.080], ["M9", 125.280, 22.080], ["M9", 125.280, 23.080], ["M9", 125.280, 24.080], ["M9", 125.280, 25.080], ["M9", 125.280, 26.080], ["M9", 125.280, 27.080], ["M9", 125.280, 28.080], ["M9", 125.280, 29.080], ["M9", 125.280, 30.080], ["M9", 125.280, 31.080], ["M9", 125.280, 32.080], ["M9", 125.280, 33.080], ["M9", 125.280, 34.080], ["M9", 125.280, 68.080], ["M9", 125.280, 69.080], ["M9", 125.280, 70.080], ["M9", 125.280, 71.080], ["M9", 125.280, 72.080], ["M9", 125.280, 73.080], ["M9", 125.280, 74.080], ["M9", 125.280, 75.080], ["M9", 125.280, 76.080], ["M9", 125.280, 77.080], ["M9", 125.280, 78.080], ["M9", 125.280, 79.080], ["M9", 125.280, 80.080], ["M9", 125.280, 81.080], ["M9", 125.280, 82.080], ["M9", 125.280, 83.080], ["M9", 125.280, 84.080], ["M9", 125.280, 118.080], ["M9", 125.280, 119.080], ["M9", 125.280, 120.080], ["M9", 125.280, 121.080], ["M9", 125.280, 122.080], ["M9", 125.280, 123.080], ["M9", 125.280, 124.080], ["M9", 125.280, 125.080], ["M9", 125.280, 126.080], ["M9", 125.280, 127.080], ["M9", 125.280, 128.080], ["M9", 125.280, 129.080], ["M9", 125.280, 130.080], ["M9", 125.280, 131.080], ["M9", 125.280, 132.080], ["M9", 125.280, 133.080], ["M9", 125.280, 134.080], ["M9", 125.280, 168.080], ["M9", 125.280, 169.080], ["M9", 125.280, 170.080], ["M9", 125.280, 171.080], ["M9", 125.280, 172.080], ["M9", 125.280, 173.080], ["M9", 125.280, 174.080], ["M9", 125.280, 175.080], ["M9", 125.280, 176.080], ["M9", 125.280, 177.080], ["M9", 125.280, 178.080], ["M9", 125.280, 179.080], ["M9", 125.280, 180.080], ["M9", 125.280, 181.080], ["M9", 125.280, 182.080], ["M9", 125.280, 183.080], ["M9", 125.280, 184.080], ["M9", 168.480, 18.080], ["M9", 168.480, 19.080], ["M9", 168.480, 20.080], ["M9", 168.480, 21.080], ["M9", 168.480, 22.080], ["M9", 168.480, 23.080], ["M9", 168.480, 24.080], ["M9", 168.480, 25.080], ["M9", 168.480, 26.080], ["M9", 168.480, 27.080], ["M9", 168.480, 28.080], ["M9", 168.480, 29.080], ["M9", 168.480, 30.080], ["M9", 168.480, 31.080], ["M9", 168.480, 32.080], ["M9", 168.480, 33.080], ["M9", 168.480, 34.080], ["M9", 168.480, 68.080], ["M9", 168.480, 69.080], ["M9", 168.480, 70.080], ["M9", 168.480, 71.080], ["M9", 168.480, 72.080], ["M9", 168.480, 73.080], ["M9", 168.480, 74.080], ["M9", 168.480, 75.080], ["M9", 168.480, 76.080], ["M9", 168.480, 77.080], ["M9", 168.480, 78.080], ["M9", 168.480, 79.080], ["M9", 168.480, 80.080], ["M9", 168.480, 81.080], ["M9", 168.480, 82.080], ["M9", 168.480, 83.080], ["M9", 168.480, 84.080], ["M9", 168.480, 118.080], ["M9", 168.480, 119.080], ["M9", 168.480, 120.080], ["M9", 168.480, 121.080], ["M9", 168.480, 122.080], ["M9", 168.480, 123.080], ["M9", 168.480, 124.080], ["M9", 168.480, 125.080], ["M9", 168.480, 126.080], ["M9", 168.480, 127.080], ["M9", 168.480, 128.080], ["M9", 168.480, 129.080], ["M9", 168.480, 130.080], ["M9", 168.480, 131.080], ["M9", 168.480, 132.080], ["M9", 168.480, 133.080], ["M9", 168.480, 134.080], ["M9", 168.480, 168.080], ["M9", 168.480, 169.080], ["M9", 168.480, 170.080], ["M9", 168.480, 171.080], ["M9", 168.480, 172.080], ["M9", 168.480, 173.080], ["M9", 168.480, 174.080], ["M9", 168.480, 175.080], ["M9", 168.480, 176.080], ["M9", 168.480, 177.080], ["M9", 168.480, 178.080], ["M9", 168.480, 179.080], ["M9", 168.480, 180.080], ["M9", 168.480, 181.080], ["M9", 168.480, 182.080], ["M9", 168.480, 183.080], ["M9", 168.480, 184.080], ["M9", 233.280, 18.080], ["M9", 233.280, 19.080], ["M9", 233.280, 20.080], ["M9", 233.280, 21.080], ["M9", 233.280, 22.080], ["M9", 233.280, 23.080], ["M9", 233.280, 24.080], ["M9", 233.280, 25.080], ["M9", 233.280, 26.080], ["M9", 233.280, 27.080], ["M9", 233.280, 28.080], ["M9", 233.280, 29.080], ["M9", 233.280, 30.080], ["M9", 233.280, 31.080], ["M9", 233.280, 32.080], ["M9", 233.280, 33.080], ["M9", 233.280, 34.080], ["M9", 233.280, 68.080], ["M9", 233.280, 69.080], ["M9", 233.280, 70.080], ["M9", 233.280, 71.080], ["M9", 233.280, 72.080], ["M9", 233.280, 73.080], ["M9", 233.280, 74.080], ["M9", 233.280, 75.080], ["M9", 233.280, 76.080], ["M9", 233.280, 77.080], ["M9", 233.280, 78.080], ["M9", 233.280, 79.080], ["M9", 233.280, 80.080], ["M9", 233.280, 81.080], ["M9", 233.280, 82.080], ["M9", 233.280, 83.080], ["M9", 233.280, 84.080], ["M9", 233.280, 118.080], ["M9", 233.280, 119.080], ["M9", 233.280, 120.080], ["M9", 233.280, 121.080], ["M9", 233.280, 122.080], ["M9", 233.280, 123.080], ["M9", 233.280, 124.080], ["M9", 233.280, 125.080], ["M9", 233.280, 126.080], ["M9", 233.280, 127.080], ["M9", 233.280, 128.080], ["M9", 233.280, 129.080], ["M9", 233.280, 130.080], ["M9", 233.280, 131.080], ["M9", 233.280, 132.080], ["M9", 233.280, 133.080], ["M9", 233.280, 134.080], ["M9", 233.280, 168.080], ["M9", 233.280, 169.080], ["M9", 233.280, 170.080], ["M9", 233.280, 171.080], ["M9", 233.280, 172.080], ["M9", 233.280, 173.080], ["M9", 233.280, 174.080], ["M9", 233.280, 175.080], ["M9", 233.280, 176.080], ["M9", 233.280, 177.080], ["M9", 233.280, 178.080], ["M9", 233.280, 179.080], ["M9", 233.280, 180.080], ["M9", 233.280, 181.080], ["M9", 233.280, 182.080], ["M9", 233.280, 183.080], ["M9", 233.280, 184.080], ["M9", 276.480, 18.080], ["M9", 276.480, 19.080], ["M9", 276.480, 20.080], ["M9", 276.480, 21.080], ["M9", 276.480, 22.080], ["M9", 276.480, 23.080], ["M9", 276.480, 24.080], ["M9", 276.480, 25.080], ["M9", 276.480, 26.080], ["M9", 276.480, 27.080], ["M9", 276.480, 28.080], ["M9", 276.480, 29.080], ["M9", 276.480, 30.080], ["M9", 276.480, 31.080], ["M9", 276.480, 32.080], ["M9", 276.480, 33.080], ["M9", 276.480, 34.080], ["M9", 276.480, 68.080], ["M9", 276.480, 69.080], ["M9", 276.480, 70.080], ["M9", 276.480, 71.080], ["M9", 276.480, 72.080], ["M9", 276.480, 73.080], ["M9", 276.480, 74.080], ["M9", 276.480, 75.080], ["M9", 276.480, 76.080], ["M9", 276.480, 77.080], ["M9", 276.480, 78.080], ["M9", 276.480, 79.080], ["M9", 276.480, 80.080], ["M9", 276.480, 81.080], ["M9", 276.480, 82.080], ["M9", 276.480, 83.080], ["M9", 276.480, 84.080], ["M9", 276.480, 118.080], ["M9", 276.480, 119.080], ["M9", 276.480, 120.080], ["M9", 276.480, 121.080], ["M9", 276.480, 122.080], ["M9", 276.480, 123.080], ["M9", 276.480, 124.080], ["M9", 276.480, 125.080], ["M9", 276.480, 126.080], ["M9", 276.480, 127.080], ["M9", 276.480, 128.080], ["M9", 276.480, 129.080], ["M9", 276.480, 130.080], ["M9", 276.480, 131.080], ["M9", 276.480, 132.080], ["M9", 276.480, 133.080], ["M9", 276.480, 134.080], ["M9", 276.480, 168.080], ["M9", 276.480, 169.080], ["M9", 276.480, 170.080], ["M9", 276.480, 171.080], ["M9", 276.480, 172.080], ["M9", 276.480, 173.080], ["M9", 276.480, 174.080], ["M9", 276.480, 175.080], ["M9", 276.480, 176.080], ["M9", 276.480, 177.080], ["M9", 276.480, 178.080], ["M9", 276.480, 179.080], ["M9", 276.480, 180.080], ["M9", 276.480, 181.080], ["M9", 276.480, 182.080], ["M9", 276.480, 183.080], ["M9", 276.480, 184.080]]
sources.VSS = [["M9", 49.680, 43.080], ["M9", 49.680, 44.080], ["M9", 49.680, 45.080], ["M9", 49.680, 46.080], ["M9", 49.680, 47.080], ["M9", 49.680, 48.080], ["M9", 49.680, 49.080], ["M9", 49.680, 50.080], ["M9", 49.680, 51.080], ["M9", 49.680, 52.080], ["M9", 49.680, 53.080], ["M9", 49.680, 54.080], ["M9", 49.680, 55.080], ["M9", 49.680, 56.080], ["M9", 49.680, 57.080], ["M9", 49.680, 58.080], ["M9", 49.680, 59.080], ["M9", 49.680, 93.080], ["M9", 49.680, 94.080], ["M9", 49.680, 95.080], ["M9", 49.680, 96.080], ["M9", 49.680, 97.080], ["M9", 49.680, 98.080], ["M9", 49.680, 99.080], ["M9", 49.680, 100.080], ["M9", 49.680, 101.080], ["M9", 49.680, 102.080], ["M9", 49.680, 103.080], ["M9", 49.680, 104.080], ["M9", 49.680, 105.080], ["M9", 49.680, 106.080], ["M9", 49.680, 107.080], ["M9", 49.680, 108.080], ["M9", 49.680, 109.080], ["M9", 49.680, 143.080], ["M9", 49.680, 144.080], ["M9", 49.680, 145.080], ["M9", 49.680, 146.080], ["M9", 49.680, 147.080], ["M9", 49.680, 148.080], ["M9", 49.680, 149.080], ["M9", 49.680, 150.080], ["M9", 49.680, 151.080], ["M9", 49.680, 152.080], ["M9", 49.680, 153.080], ["M9", 49.680, 154.080], ["M9", 49.680, 155.080], ["M9", 49.680, 156.080], ["M9", 49.680, 157.080], ["M9", 49.680, 158.080], ["M9", 49.680, 159.080], ["M9", 49.680, 193.080], ["M9", 49.680, 194.080], ["M9", 49.680, 195.080], ["M9", 49.680, 196.080], ["M9", 49.680, 197.080], ["M9", 49.680, 198.080], ["M9", 49.680, 199.080], ["M9", 49.680, 200.080], ["M9", 49.680, 201.080], ["M9", 49.680, 202.080], ["M9", 49.680, 203.080], ["M9", 92.880, 43.080], ["M9", 92.880, 44.080], ["M9", 92.880, 45.080], ["M9", 92.880, 46.080], ["M9", 92.880, 47.080], ["M9", 92.880, 48.080], ["M9", 92.880, 49.080], ["M9", 92.880, 50.080], ["M9", 92.880, 51.080], ["M9", 92.880, 52.080], ["M9", 92.880, 53.080], ["M9", 92.880, 54.080], ["M9", 92.880, 55.080], ["M9", 92.880, 56.080], ["M9", 92.880, 57.080], ["M9", 92.880, 58.080], ["M9", 92.880, 59.080], ["M9", 92.880, 93.080], ["M9", 92.880, 94.080], ["M9", 92.880, 95.080], ["M9", 92.880, 96.080], ["M9", 92.880, 97.080], ["M9", 92.880, 98.080], ["M9", 92.880, 99.080], ["M9", 92.880, 100.080], ["M9", 92.880, 101.080], ["M9", 92.880, 102.080], ["M9", 92.880, 103.080], ["M9", 92.880, 104.080], ["M9", 92.880, 105.080], ["M9", 92.880, 106.080], ["M9", 92.880, 107.080], ["M9", 92.880, 108.080], ["M9", 92.880, 109.080], ["M9", 92.880, 143.080], ["M9", 92.880, 144.080], ["M9", 92.880, 145.080], ["M9", 92.880, 146.080], ["M9", 92.880, 147.080], ["M9", 92.880, 148.080], ["M9", 92.880, 149.080], ["M9", 92.880, 150.080], ["M9", 92.880, 151.080], ["M9", 92.880, 152.080], ["M9", 92.880, 153.080], ["M9", 92.880, 154.080], ["M9", 92.880, 155.080], ["M9", 92.880, 156.080], ["M9", 92.880, 157.080], ["M9", 92.880, 158.080], ["M9", 92.880, 159.080], ["M9", 92.880, 193.080], ["M9", 92.880, 194.080], ["M9", 92.880, 195.080], ["M9", 92.880, 196.080], ["M9", 92.880, 197.080], ["M9", 92.880, 198.080], ["M9", 92.880, 199.080], ["M9", 92.880, 200.080], ["M9", 92.880, 201.080], ["M9", 92.880, 202.080], ["M9", 92.880, 203.080], ["M9", 157.680, 43.080], ["M9", 157.680, 44.080], ["M9", 157.680, 45.080], ["M9", 157.680, 46.080], ["M9", 157.680, 47.080], ["M9", 157.680, 48.080], ["M9", 157.680, 49.080], ["M9", 157.680, 50.080], ["M9", 157.680, 51.080], ["M9", 157.680, 52.080], ["M9", 157.680, 53.080], ["M9", 157.680, 54.080], ["M9", 157.680, 55.080], ["M9", 157.680, 56.080], ["M9", 157.680, 57.080], ["M9", 157.680, 58.080], ["M9", 157.680, 59.080], ["M9", 157.680, 93.080], ["M9", 157.680, 94.080], ["M9", 157.680, 95.080], ["M9", 157.680, 96.080], ["M9", 157.680, 97.080], ["M9", 157.680, 98.080], ["M9", 157.680, 99.080], ["M9", 157.680, 100.080], ["M9", 157.680, 101.080], ["M9", 157.680, 102.080], ["M9", 157.680, 103.080], ["M9", 157.680, 104.080], ["M9", 157.680, 105.080], ["M9", 157.680, 106.080], ["M9", 157.680, 107.080], ["M9", 157.680, 108.080], ["M9", 157.680, 109.080], ["M9", 157.680, 143.080], ["M9", 157.680, 144.080], ["M9", 157.680, 145.080], ["M9", 157.680, 146.080], ["M9", 157.680, 147.080], ["M9", 157.680, 148.080], ["M9", 157.680, 149.080], ["M9", 157.680, 150.080], ["M9", 157.680, 151.080], ["M9", 157.680, 152.080], ["M9", 157.680, 153.080], ["M9", 157.680, 154.080], ["M9", 157.680, 155.080], ["M9", 157.680, 156.080], ["M9", 157.680, 157.080], ["M9", 157.680, 158.080], ["M9", 157.680, 159.080], ["M9", 157.680, 193.080], ["M9", 157.680, 194.080], ["M9", 157.680, 195.080], ["M9", 157.680, 196.080], ["M9", 157.680, 197.080], ["M9", 157.680, 198.080], ["M9", 157.680, 199.080], ["M9", 157.680, 200.080], ["M9", 157.680, 201.080], ["M9", 157.680, 202.080], ["M9", 157.680, 203.080], ["M9", 200.880, 43.080], ["M9", 200.880, 44.080], ["M9", 200.880, 45.080], ["M9", 200.880, 46.080], ["M9", 200.880, 47.080], ["M9", 200.880, 48.080], ["M9", 200.880, 49.080], ["M9", 200.880, 50.080], ["M9", 200.880, 51.080], ["M9", 200.880, 52.080], ["M9", 200.880, 53.080], ["M9", 200.880, 54.080], ["M9", 200.880, 55.080], ["M9", 200.880, 56.080], ["M9", 200.880, 57.080], ["M9", 200.880, 58.080], ["M9", 200.880, 59.080], ["M9", 200.880, 93.080], ["M9", 200.880, 94.080], ["M9", 200.880, 95.080], ["M9", 200.880, 96.080], ["M9", 200.880, 97.080], ["M9", 200.880, 98.080], ["M9", 200.880, 99.080], ["M9", 200.880, 100.080], ["M9", 200.880, 101.080], ["M9", 200.880, 102.080], ["M9", 200.880, 103.080], ["M9", 200.880, 104.080], ["M9", 200.880, 105.080], ["M9", 200.880, 106.080], ["M9", 200.880, 107.080], ["M9", 200.880, 108.080], ["M9", 200.880, 109.080], ["M9", 200.880, 143.080], ["M9", 200.880, 144.080], ["M9", 200.880, 145.080], ["M9", 200.880, 146.080], ["M9", 200.880, 147.080], ["M9", 200.880, 148.080], ["M9", 200.880, 149.080], ["M9", 200.880, 150.080], ["M9", 200.880, 151.080], ["M9", 200.880, 152.080], ["M9", 200.880, 153.080], ["M9", 200.880, 154.080], ["M9", 200.880, 155.080], ["M9", 200.880, 156.080], ["M9", 200.880, 157.080], ["M9", 200.880, 158.080], ["M9", 200.880, 159.080], ["M9", 200.880, 193.080], ["M9", 200.880, 194.080], ["M9", 200.880, 195.080], ["M9", 200.880, 196.080], ["M9", 200.880, 197.080], ["M9", 200.880, 198.080], ["M9", 200.880, 199.080], ["M9", 200.880, 200.080], ["M9", 200.880, 201.080], ["M9", 200.880, 202.080], ["M9", 200.880, 203.080], ["M9", 244.080, 43.080], ["M9", 244.080, 44.080], ["M9", 244.080, 45.080], ["M9", 244.080, 46.080], ["M9", 244.080, 47.080], ["M9", 244.080, 48.080], ["M9", 244.080, 49.080], ["M9", 244.080, 50.080], ["M9", 244.080, 51.080], ["M9", 244.080, 52.080], ["M9", 244.080, 53.080], ["M9", 244.080, 54.080], ["M9", 244.080, 55.080], ["M9", 244.080, 56.080], ["M9", 244.080, 57.080], ["M9", 244.080, 58.080], ["M9", 244.080, 59.080], ["M9", 244.080, 93.080], ["M9", 244.080, 94.080], ["M9", 244.080, 95.080], ["M9", 244.080, 96.080], ["M9", 244.080, 97.080], ["M9", 244.080, 98.080], ["M9", 244.080, 99.080], ["M9", 244.080, 100.080], ["M9", 244.080, 101.080], ["M9", 244.080, 102.080], ["M9", 244.080, 103.080], ["M9", 244.080, 104.080], ["M9", 244.080, 105.080], ["M9", 244.080, 106.080], ["M9", 244.080, 107.080], ["M9", 244.080, 108.080], ["M9", 244.080, 109.080], ["M9", 244.080, 143.080], ["M9", 244.080, 144.080], ["M9", 244.080, 145.080], ["M9", 244.080, 146.080], ["M9", 244.080, 147.080], ["M9", 244.080, 148.080], ["M9", 244.080, 149.080], ["M9", 244.080, 150.080], ["M9", 244.080, 151.080], ["M9", 244.080, 152.080], ["M9", 244.080, 153.080], ["M9", 244.080, 154.080], ["M9", 244.080, 155.080], ["M9", 244.080, 156.080], ["M9", 244.080, 157.080], ["M9", 244.080, 158.080], ["M9", 244.080, 159.080], ["M9", 244.080, 193.080], ["M9", 244.080, 194.080], ["M9", 244.080, 195.080], ["M9", 244.080, 196.080], ["M9", 244.080, 197.080], ["M9", 244.080, 198.080], ["M9", 244.080, 199.080], ["M9", 244.080, 200.080], ["M9", 244.080, 201.080], ["M9", 244.080, 202.080], ["M9", 244.080, 203.080]]
