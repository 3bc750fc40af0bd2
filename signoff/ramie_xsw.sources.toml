[power]
sources.VDD = [["M9", 9.200, 4.500], ["M9", 9.200, 8.500], ["M9", 9.200, 12.500], ["M9", 9.200, 16.500], ["M9", 9.200, 20.500], ["M9", 9.200, 54.500], ["M9", 9.200, 58.500], ["M9", 9.200, 62.500], ["M9", 9.200, 66.500], ["M9", 9.200, 70.500], ["M9", 9.200, 104.500], ["M9", 9.200, 108.500], ["M9", 9.200, 112.500], ["M9", 9.200, 116.500], ["M9", 9.200, 120.500], ["M9", 9.200, 154.500], ["M9", 9.200, 158.500], ["M9", 9.200, 162.500], ["M9", 9.200, 166.500], ["M9", 9.200, 170.500], ["M9", 9.200, 204.500], ["M9", 9.200, 208.500], ["M9", 9.200, 212.500], ["M9", 9.200, 216.500], ["M9", 9.200, 220.500], ["M9", 9.200, 254.500], ["M9", 9.200, 258.500], ["M9", 9.200, 262.500], ["M9", 9.200, 266.500], ["M9", 9.200, 270.500], ["M9", 9.200, 304.500], ["M9", 9.200, 308.500], ["M9", 9.200, 312.500], ["M9", 9.200, 316.500], ["M9", 9.200, 320.500], ["M9", 9.200, 354.500], ["M9", 9.200, 358.500], ["M9", 9.200, 362.500], ["M9", 9.200, 366.500], ["M9", 9.200, 370.500], ["M9", 9.200, 404.500], ["M9", 9.200, 408.500], ["M9", 9.200, 412.500], ["M9", 9.200, 416.500], ["M9", 9.200, 420.500], ["M9", 9.200, 454.500], ["M9", 9.200, 458.500], ["M9", 9.200, 462.500], ["M9", 9.200, 466.500], ["M9", 9.200, 470.500], ["M9", 9.200, 504.500], ["M9", 9.200, 508.500], ["M9", 9.200, 512.500], ["M9", 9.200, 516.500], ["M9", 9.200, 520.500], ["M9", 59.200, 4.500], ["M9", 59.200, 8.500], ["M9", 59.200, 12.500], ["M9", 59.200, 16.500], ["M9", 59.200, 20.500], ["M9", 59.200, 54.500], ["M9", 59.200, 58.500], ["M9", 59.200, 62.500], ["M9", 59.200, 66.500], ["M9", 59.200, 70.500], ["M9", 59.200, 104.500], ["M9", 59.200, 108.500], ["M9", 59.200, 112.500], ["M9", 59.200, 116.500], ["M9", 59.200, 120.500], ["M9", 59.200, 154.500], ["M9", 59.200, 158.500], ["M9", 59.200, 162.500], ["M9", 59.200, 166.500], ["M9", 59.200, 170.500], ["M9", 59.200, 204.500], ["M9", 59.200, 208.500], ["M9", 59.200, 212.500], ["M9", 59.200, 216.500], ["M9", 59.200, 220.500], ["M9", 59.200, 254.500], ["M9", 59.200, 258.500], ["M9", 59.200, 262.500], ["M9", 59.200, 266.500], ["M9", 59.200, 270.500], ["M9", 59.200, 304.500], ["M9", 59.200, 308.500], ["M9", 59.200, 312.500], ["M9", 59.200, 316.500], ["M9", 59.200, 320.500], ["M9", 59.200, 354.500], ["M9", 59.200, 358.500], ["M9", 59.200, 362.500], ["M9", 59.200, 366.500], ["M9", 59.200, 370.500], ["M9", 59.200, 404.500], ["M9", 59.200, 408.500], ["M9", 59.200, 412.500], ["M9", 59.200, 416.500], ["M9", 59.200, 420.500], ["M9", 59.200, 454.500], ["M9", 59.200, 458.500], ["M9", 59.200, 462.500], ["M9", 59.200, 466.500], ["M9", 59.200, 470.500], ["M9", 59.200, 504.500], ["M9", 59.200, 508.500], ["M9", 59.200, 512.500], ["M9", 59.200, 516.500], ["M9", 59.200, 520.500], ["M9", 109.200, 4.500], ["M9", 109.200, 8.500], ["M9", 109.200, 12.500], ["M9", 109.200, 16.500], ["M9", 109.200, 20.500], ["M9", 109.200, 54.500], ["M9", 109.200, 58.500], ["M9", 109.200, 62.500], ["M9", 109.200, 66.500], ["M9", 109.200, 70.500], ["M9", 109.200, 104.500], ["M9", 109.200, 108.500], ["M9", 109.200, 112.500], ["M9", 109.200, 116.500], ["M9", 109.200, 120.500], ["M9", 109.200, 154.500], ["M9", 109.200, 158.500], ["M9", 109.200, 162.500], ["M9", 109.200, 166.500], ["M9", 109.200, 170.500], ["M9", 109.200, 204.500], ["M9", 109.200, 208.500], ["M9", 109.200, 212.500], ["M9", 109.200, 216.500], ["M9", 109.200, 220.500], ["M9", 109.200, 254.500], ["M9", 109.200, 258.500], ["M9", 109.200, 262.500], ["M9", 109.200, 266.500], ["M9", 109.200, 270.500], ["M9", 109.200, 304.500], ["M9", 109.200, 308.500], ["M9", 109.200, 312.500], ["M9", 109.200, 316.500], ["M9", 109.200, 320.500], ["M9", 109.200, 354.500], ["M9", 109.200, 358.500], ["M9", 109.200, 362.500], ["M9", 109.200, 366.500], ["M9", 109.200, 370.500], ["M9", 109.200, 404.500], ["M9", 109.200, 408.500], ["M9", 109.200, 412.500], ["M9", 109.200, 416.500], ["M9", 109.200, 420.500], ["M9", 109.200, 454.500], ["M9", 109.200, 458.500], ["M9", 109.200, 462.500], ["M9", 109.200, 466.500], ["M9", 109.200, 470.500], ["M9", 109.200, 504.500], ["M9", 109.200, 508.500], ["M9", 109.200, 512.500], ["M9", 109.200, 516.500], ["M9", 109.200, 520.500], ["M9", 159.200, 4.500], ["M9", 159.200, 8.500], ["M9", 159.200, 12.500], ["M9", 159.200, 16.500], ["M9", 159.200, 20.500], ["M9", 159.200, 54.500], ["M9", 159.200, 58.500], ["M9", 159.200, 62.500], ["M9", 159.200, 66.500], ["M9", 159.200, 70.500], ["M9", 159.200, 104.500], ["M9", 159.200, 108.500], ["M9", 159.200, 112.500], ["M9", 159.200, 116.500], ["M9", 159.200, 120.500], ["M9", 159.200, 154.500], ["M9", 159.200, 158.500], ["M9", 159.200, 162.500], ["M9", 159.200, 166.500], ["M9", 159.200, 170.500], ["M9", 159.200, 204.500], ["M9", 159.200, 208.500], ["M9", 159.200, 212.500], ["M9", 159.200, 216.500], ["M9", 159.200, 220.500], ["M9", 159.200, 254.500], ["M9", 159.200, 258.500], ["M9", 159.200, 262.500], ["M9", 159.200, 266.500], ["M9", 159.200, 270.500], ["M9", 159.200, 304.500], ["M9", 159.200, 308.500], ["M9", 159.200, 312.500], ["M9", 159.200, 316.500], ["M9", 159.200, 320.500], ["M9", 159.200, 354.500], ["M9", 159.200, 358.500], ["M9", 159.200, 362.500], ["M9", 159.200, 366.500], ["M9", 159.200, 370.500], ["M9", 159.200, 404.500], ["M9", 159.200, 408.500], ["M9", 159.200, 412.500], ["M9", 159.200, 416.500], ["M9", 159.200, 420.500], ["M9", 159.200, 454.500], ["M9", 159.200, 458.500], ["M9", 159.200, 462.500], ["M9", 159.200, 466.500], ["M9", 159.200, 470.500], ["M9", 159.200, 504.500], ["M9", 159.200, 508.500], ["M9", 159.200, 512.500], ["M9", 159.200, 516.500], ["M9", 159.200, 520.500], ["M9", 209.200, 4.500], ["M9", 209.200, 8.500], ["M9", 209.200, 12.500], ["M9", 209.200, 16.500], ["M9", 209.200, 20.500], ["M9", 209.200, 54.500], ["M9", 209.200, 58.500], ["M9", 209.200, 62.500], ["M9", 209.200, 66.500], ["M9", 209.200, 70.500], ["M9", 209.200, 104.500], ["M9", 209.200, 108.500], ["M9", 209.200, 112.500], ["M9", 209.200, 116.500], ["M9", 209.200, 120.500], ["M9", 209.200, 154.500], ["M9", 209.200, 158.500], ["M9", 209.200, 162.500], ["M9", 209.200, 166.500], ["M9", 209.200, 170.500], ["M9", 209.200, 204.500], ["M9", 209.200, 208.500], ["M9", 209.200, 212.500], ["M9", 209.200, 216.500], ["M9", 209.200, 220.500], ["M9", 209.200, 254.500], ["M9", 209.200, 258.500], ["M9", 209.200, 262.500], ["M9", 209.200, 266.500], ["M9", 209.200, 270.500], ["M9", 209.200, 304.500], ["M9", 209.200, 308.500], ["M9", 209.200, 312.500], ["M9", 209.200, 316.500], ["M9", 209.200, 320.500], ["M9", 209.200, 354.500], ["M9", 209.200, 358.500], ["M9", 209.200, 362.500], ["M9", 209.200, 366.500], ["M9", 209.200, 370.500], ["M9", 209.200, 404.500], ["M9", 209.200, 408.500], ["M9", 209.200, 412.500], ["M9", 209.200, 416.500], ["M9", 209.200, 420.500], ["M9", 209.200, 454.500], ["M9", 209.200, 458.500], ["M9", 209.200, 462.500], ["M9", 209.200, 466.500], ["M9", 209.200, 470.500], ["M9", 209.200, 504.500], ["M9", 209.200, 508.500], ["M9", 209.200, 512.500], ["M9", 209.200, 516.500], ["M9", 209.200, 520.500], ["M9", 259.200, 4.500], ["M9", 259.200, 8.500], ["M9", 259.200, 12.500], ["M9", 259.200, 16.500], ["M9", 259.200, 20.500], ["M9", 259.200, 54.500], ["M9", 259.200, 58.500], ["M9", 259.200, 62.500], ["M9", 259.200, 66.500], ["M9", 259.200, 70.500], ["M9", 259.200, 104.500], ["M9", 259.200, 108.500], ["M9", 259.200, 112.500], ["M9", 259.200, 116.500], ["M9", 259.200, 120.500], ["M9", 259.200, 154.500], ["M9", 259.200, 158.500], ["M9", 259.200, 162.500], ["M9", 259.200, 166.500], ["M9", 259.200, 170.500], ["M9", 259.200, 204.500], ["M9", 259.200, 208.500], ["M9", 259.200, 212.500], ["M9", 259.200, 216.500], ["M9", 259.200, 220.500], ["M9", 259.200, 254.500], ["M9", 259.200, 258.500], ["M9", 259.200, 262.500], ["M9", 259.200, 266.500], ["M9", 259.200, 270.500], ["M9", 259.200, 304.500], ["M9", 259.200, 308.500], ["M9", 259.200, 312.500], ["M9", 259.200, 316.500], ["M9", 259.200, 320.500], ["M9", 259.200, 354.500], ["M9", 259.200, 358.500], ["M9", 259.200, 362.500], ["M9", 259.200, 366.500], ["M9", 259.200, 370.500], ["M9", 259.200, 404.500], ["M9", 259.200, 408.500], ["M9", 259.200, 412.500], ["M9", 259.200, 416.500], ["M9", 259.200, 420.500], ["M9", 259.200, 454.500], ["M9", 259.200, 458.500], ["M9", 259.200, 462.500], ["M9", 259.200, 466.500], ["M9", 259.200, 470.500], ["M9", 259.200, 504.500], ["M9", 259.200, 508.500], ["M9", 259.200, 512.500], ["M9", 259.200, 516.500], ["M9", 259.200, 520.500], ["M9", 309.200, 4.500], ["M9", 309.200, 8.500], ["M9", 309.200, 12.500], ["M9", 309.200, 16.500], ["M9", 309.200, 20.500], ["M9", 309.200, 54.500], ["M9", 309.200, 58.500], ["M9", 309.200, 62.500], ["M9", 309.200, 66.500], ["M9", 309.200, 70.500], ["M9", 309.200, 104.500], ["M9", 309.200, 108.500], ["M9", 309.200, 112.500], ["M9", 309.200, 116.500], ["M9", 309.200, 120.500], ["M9", 309.200, 154.500], ["M9", 309.200, 158.500], ["M9", 309.200, 162.500], ["M9", 309.200, 166.500], ["M9", 309.200, 170.500], ["M9", 309.200, 204.500], ["M9", 309.200, 208.500], ["M9", 309.200, 212.500], ["M9", 309.200, 216.500], ["M9", 309.200, 220.500], ["M9", 309.200, 254.500], ["M9", 309.200, 258.500], ["M9", 309.200, 262.500], ["M9", 309.200, 266.500], ["M9", 309.200, 270.500], ["M9", 309.200, 304.500], ["M9", 309.200, 308.500], ["M9", 309.200, 312.500], ["M9", 309.200, 316.500], ["M9", 309.200, 320.500], ["M9", 309.200, 354.500], ["M9", 309.200, 358.500], ["M9", 309.200, 362.500], ["M9", 309.200, 366.500], ["M9", 309.200, 370.500], ["M9", 309.200, 404.500], ["M9", 309.200, 408.500], ["M9", 309.200, 412.500], ["M9", 309.200, 416.500], ["M9", 309.200, 420.500], ["M9", 309.200, 454.500], ["M9", 309.200, 458.500], ["M9", 309.200, 462.500], ["M9", 309.200, 466.500], ["M9", 309.200, 470.500], ["M9", 309.200, 504.500], ["M9", 309.200, 508.500], ["M9", 309.200, 512.500], ["M9", 309.200, 516.500], ["M9", 309.200, 520.500]]
sources.VSS = [["M9", 6.000, 29.500], ["M9", 6.000, 33.500], ["M9", 6.000, 37.500], ["M9", 6.000, 41.500], ["M9", 6.000, 45.500], ["M9", 6.000, 79.500], ["M9", 6.000, 83.500], ["M9", 6.000, 87.500], ["M9", 6.000, 91.500], ["M9", 6.000, 95.500], ["M9", 6.000, 129.500], ["M9", 6.000, 133.500], ["M9", 6.000, 137.500], ["M9", 6.000, 141.500], ["M9", 6.000, 145.500], ["M9", 6.000, 179.500], ["M9", 6.000, 183.500], ["M9", 6.000, 187.500], ["M9", 6.000, 191.500], ["M9", 6.000, 195.500], ["M9", 6.000, 229.500], ["M9", 6.000, 233.500], ["M9", 6.000, 237.500], ["M9", 6.000, 241.500], ["M9", 6.000, 245.500], ["M9", 6.000, 279.500], ["M9", 6.000, 283.500], ["M9", 6.000, 287.500], ["M9", 6.000, 291.500], ["M9", 6.000, 295.500], ["M9", 6.000, 329.500], ["M9", 6.000, 333.500], ["M9", 6.000, 337.500], ["M9", 6.000, 341.500], ["M9", 6.000, 345.500], ["M9", 6.000, 379.500], ["M9", 6.000, 383.500], ["M9", 6.000, 387.500], ["M9", 6.000, 391.500], ["M9", 6.000, 395.500], ["M9", 6.000, 429.500], ["M9", 6.000, 433.500], ["M9", 6.000, 437.500], ["M9", 6.000, 441.500], ["M9", 6.000, 445.500], ["M9", 6.000, 479.500], ["M9", 6.000, 483.500], ["M9", 6.000, 487.500], ["M9", 6.000, 491.500], ["M9", 6.000, 495.500], ["M9", 56.000, 29.500], ["M9", 56.000, 33.500], ["M9", 56.000, 37.500], ["M9", 56.000, 41.500], ["M9", 56.000, 45.500], ["M9", 56.000, 79.500], ["M9", 56.000, 83.500], ["M9", 56.000, 87.500], ["M9", 56.000, 91.500], ["M9", 56.000, 95.500], ["M9", 56.000, 129.500], ["M9", 56.000, 133.500], ["M9", 56.000, 137.500], ["M9", 56.000, 141.500], ["M9", 56.000, 145.500], ["M9", 56.000, 179.500], ["M9", 56.000, 183.500], ["M9", 56.000, 187.500], ["M9", 56.000, 191.500], ["M9", 56.000, 195.500], ["M9", 56.000, 229.500], ["M9", 56.000, 233.500], ["M9", 56.000, 237.500], ["M9", 56.000, 241.500], ["M9", 56.000, 245.500], ["M9", 56.000, 279.500], ["M9", 56.000, 283.500], ["M9", 56.000, 287.500], ["M9", 56.000, 291.500], ["M9", 56.000, 295.500], ["M9", 56.000, 329.500], ["M9", 56.000, 333.500], ["M9", 56.000, 337.500], ["M9", 56.000, 341.500], ["M9", 56.000, 345.500], ["M9", 56.000, 379.500], ["M9", 56.000, 383.500], ["M9", 56.000, 387.500], ["M9", 56.000, 391.500], ["M9", 56.000, 395.500], ["M9", 56.000, 429.500], ["M9", 56.000, 433.500], ["M9", 56.000, 437.500], ["M9", 56.000, 441.500], ["M9", 56.000, 445.500], ["M9", 56.000, 479.500], ["M9", 56.000, 483.500], ["M9", 56.000, 487.500], ["M9", 56.000, 491.500], ["M9", 56.000, 495.500], ["M9", 106.000, 29.500], ["M9", 106.000, 33.500], ["M9", 106.000, 37.500], ["M9", 106.000, 41.500], ["M9", 106.000, 45.500], ["M9", 106.000, 79.500], ["M9", 106.000, 83.500], ["M9", 106.000, 87.500], ["M9", 106.000, 91.500], ["M9", 106.000, 95.500], ["M9", 106.000, 129.500], ["M9", 106.000, 133.500], ["M9", 106.000, 137.500], ["M9", 106.000, 141.500], ["M9", 106.000, 145.500], ["M9", 106.000, 179.500], ["M9", 106.000, 183.500], ["M9", 106.000, 187.500], ["M9", 106.000, 191.500], ["M9", 106.000, 195.500], ["M9", 106.000, 229.500], ["M9", 106.000, 233.500], ["M9", 106.000, 237.500], ["M9", 106.000, 241.500], ["M9", 106.000, 245.500], ["M9", 106.000, 279.500], ["M9", 106.000, 283.500], ["M9", 106.000, 287.500], ["M9", 106.000, 291.500], ["M9", 106.000, 295.500], ["M9", 106.000, 329.500], ["M9", 106.000, 333.500], ["M9", 106.000, 337.500], ["M9", 106.000, 341.500], ["M9", 106.000, 345.500], ["M9", 106.000, 379.500], ["M9", 106.000, 383.500], ["M9", 106.000, 387.500], ["M9", 106.000, 391.500], ["M9", 106.000, 395.500], ["M9", 106.000, 429.500], ["M9", 106.000, 433.500], ["M9", 106.000, 437.500], ["M9", 106.000, 441.500], ["M9", 106.000, 445.500], ["M9", 106.000, 479.500], ["M9", 106.000, 483.500], ["M9", 106.000, 487.500], ["M9", 106.000, 491.500], ["M9", 106.000, 495.500], ["M9", 156.000, 29.500], ["M9", 156.000, 33.500], ["M9", 156.000, 37.500], ["M9", 156.000, 41.500], ["M9", 156.000, 45.500], ["M9", 156.000, 79.500], ["M9", 156.000, 83.500], ["M9", 156.000, 87.500], ["M9", 156.000, 91.500], ["M9", 156.000, 95.500], ["M9", 156.000, 129.500], ["M9", 156.000, 133.500], ["M9", 156.000, 137.500], ["M9", 156.000, 141.500], ["M9", 156.000, 145.500], ["M9", 156.000, 179.500], ["M9", 156.000, 183.500], ["M9", 156.000, 187.500], ["M9", 156.000, 191.500], ["M9", 156.000, 195.500], ["M9", 156.000, 229.500], ["M9", 156.000, 233.500], ["M9", 156.000, 237.500], ["M9", 156.000, 241.500], ["M9", 156.000, 245.500], ["M9", 156.000, 279.500], ["M9", 156.000, 283.500], ["M9", 156.000, 287.500], ["M9", 156.000, 291.500], ["M9", 156.000, 295.500], ["M9", 156.000, 329.500], ["M9", 156.000, 333.500], ["M9", 156.000, 337.500], ["M9", 156.000, 341.500], ["M9", 156.000, 345.500], ["M9", 156.000, 379.500], ["M9", 156.000, 383.500], ["M9", 156.000, 387.500], ["M9", 156.000, 391.500], ["M9", 156.000, 395.500], ["M9", 156.000, 429.500], ["M9", 156.000, 433.500], ["M9", 156.000, 437.500], ["M9", 156.000, 441.500], ["M9", 156.000, 445.500], ["M9", 156.000, 479.500], ["M9", 156.000, 483.500], ["M9", 156.000, 487.500], ["M9", 156.000, 491.500], ["M9", 156.000, 495.500], ["M9", 206.000, 29.500], ["M9", 206.000, 33.500], ["M9", 206.000, 37.500], ["M9", 206.000, 41.500], ["M9", 206.000, 45.500], ["M9", 206.000, 79.500], ["M9", 206.000, 83.500], ["M9", 206.000, 87.500], ["M9", 206.000, 91.500], ["M9", 206.000, 95.500], ["M9", 206.000, 129.500], ["M9", 206.000, 133.500], ["M9", 206.000, 137.500], ["M9", 206.000, 141.500], ["M9", 206.000, 145.500], ["M9", 206.000, 179.500], ["M9", 206.000, 183.500], ["M9", 206.000, 187.500], ["M9", 206.000, 191.500], ["M9", 206.000, 195.500], ["M9", 206.000, 229.500], ["M9", 206.000, 233.500], ["M9", 206.000, 237.500], ["M9", 206.000, 241.500], ["M9", 206.000, 245.500], ["M9", 206.000, 279.500], ["M9", 206.000, 283.500], ["M9", 206.000, 287.500], ["M9", 206.000, 291.500], ["M9", 206.000, 295.500], ["M9", 206.000, 329.500], ["M9", 206.000, 333.500], ["M9", 206.000, 337.500], ["M9", 206.000, 341.500], ["M9", 206.000, 345.500], ["M9", 206.000, 379.500], ["M9", 206.000, 383.500], ["M9", 206.000, 387.500], ["M9", 206.000, 391.500], ["M9", 206.000, 395.500], ["M9", 206.000, 429.500], ["M9", 206.000, 433.500], ["M9", 206.000, 437.500], ["M9", 206.000, 441.500], ["M9", 206.000, 445.500], ["M9", 206.000, 479.500], ["M9", 206.000, 483.500], ["M9", 206.000, 487.500], ["M9", 206.000, 491.500], ["M9", 206.000, 495.500], ["M9", 256.000, 29.500], ["M9", 256.000, 33.500], ["M9", 256.000, 37.500], ["M9", 256.000, 41.500], ["M9", 256.000, 45.500], ["M9", 256.000, 79.500], ["M9", 256.000, 83.500], ["M9", 256.000, 87.500], ["M9", 256.000, 91.500], ["M9", 256.000, 95.500], ["M9", 256.000, 129.500], ["M9", 256.000, 133.500], ["M9", 256.000, 137.500], ["M9", 256.000, 141.500], ["M9", 256.000, 145.500], ["M9", 256.000, 179.500], ["M9", 256.000, 183.500], ["M9", 256.000, 187.500], ["M9", 256.000, 191.500], ["M9", 256.000, 195.500], ["M9", 256.000, 229.500], ["M9", 256.000, 233.500], ["M9", 256.000, 237.500], ["M9", 256.000, 241.500], ["M9", 256.000, 245.500], ["M9", 256.000, 279.500], ["M9", 256.000, 283.500], ["M9", 256.000, 287.500], ["M9", 256.000, 291.500], ["M9", 256.000, 295.500], ["M9", 256.000, 329.500], ["M9", 256.000, 333.500], ["M9", 256.000, 337.500], ["M9", 256.000, 341.500], ["M9", 256.000, 345.500], ["M9", 256.000, 379.500], ["M9", 256.000, 383.500], ["M9", 256.000, 387.500], ["M9", 256.000, 391.500], ["M9", 256.000, 395.500], ["M9", 256.000, 429.500], ["M9", 256.000, 433.500], ["M9", 256.000, 437.500], ["M9", 256.000, 441.500], ["M9", 256.000, 445.500], ["M9", 256.000, 479.500], ["M9", 256.000, 483.500], ["M9", 256.000, 487.500], ["M9", 256.000, 491.500], ["M9", 256.000, 495.500], ["M9", 306.000, 29.500], ["M9", 306.000, 33.500], ["M9", 306.000, 37.500], ["M9", 306.000, 41.500], ["M9", 306.000, 45.500], ["M9", 306.000, 79.500], ["M9", 306.000, 83.500], ["M9", 306.000, 87.500], ["M9", 306.000, 91.500], ["M9", 306.000, 95.500], ["M9", 306.000, 129.500], ["M9", 306.000, 133.500], ["M9", 306.000, 137.500], ["M9", 306.000, 141.500], ["M9", 306.000, 145.500], ["M9", 306.000, 179.500], ["M9", 306.000, 183.500], ["M9", 306.000, 187.500], ["M9", 306.000, 191.500], ["M9", 306.000, 195.500], ["M9", 306.000, 229.500], ["M9", 306.000, 233.500], ["M9", 306.000, 237.500], ["M9", 306.000, 241.500], ["M9", 306.000, 245.500], ["M9", 306.000, 279.500], ["M9", 306.000, 283.500], ["M9", 306.000, 287.500], ["M9", 306.000, 291.500], ["M9", 306.000, 295.500], ["M9", 306.000, 329.500], ["M9", 306.000, 333.500], ["M9", 306.000, 337.500], ["M9", 306.000, 341.500], ["M9", 306.000, 345.500], ["M9", 306.000, 379.500], ["M9", 306.000, 383.500], ["M9", 306.000, 387.500], ["M9", 306.000, 391.500], ["M9", 306.000, 395.500], ["M9", 306.000, 429.500], ["M9", 306.000, 433.500], ["M9", 306.000, 437.500], ["M9", 306.000, 441.500], ["M9", 306.000, 445.500], ["M9", 306.000, 479.500], ["M9", 306.000, 483.500], ["M9", 306.000, 487.500], ["M9", 306.000, 491.500], ["M9", 306.000, 495.500]]
