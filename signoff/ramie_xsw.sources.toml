[power]
sources.VDD = [["M9", 15.600, 11.135], ["M9", 15.600, 15.135], ["M9", 15.600, 19.135], ["M9", 15.600, 23.135], ["M9", 15.600, 27.135], ["M9", 15.600, 61.135], ["M9", 15.600, 65.135], ["M9", 15.600, 69.135], ["M9", 15.600, 73.135], ["M9", 15.600, 77.135], ["M9", 15.600, 111.135], ["M9", 15.600, 115.135], ["M9", 15.600, 119.135], ["M9", 15.600, 123.135], ["M9", 15.600, 127.135], ["M9", 15.600, 161.135], ["M9", 15.600, 165.135], ["M9", 15.600, 169.135], ["M9", 15.600, 173.135], ["M9", 15.600, 177.135], ["M9", 15.600, 211.135], ["M9", 15.600, 215.135], ["M9", 15.600, 219.135], ["M9", 15.600, 223.135], ["M9", 15.600, 227.135], ["M9", 15.600, 261.135], ["M9", 15.600, 265.135], ["M9", 15.600, 269.135], ["M9", 15.600, 273.135], ["M9", 15.600, 277.135], ["M9", 15.600, 311.135], ["M9", 15.600, 315.135], ["M9", 15.600, 319.135], ["M9", 15.600, 323.135], ["M9", 15.600, 327.135], ["M9", 15.600, 361.135], ["M9", 15.600, 365.135], ["M9", 15.600, 369.135], ["M9", 15.600, 373.135], ["M9", 15.600, 377.135], ["M9", 15.600, 411.135], ["M9", 15.600, 415.135], ["M9", 15.600, 419.135], ["M9", 15.600, 423.135], ["M9", 15.600, 427.135], ["M9", 15.600, 461.135], ["M9", 15.600, 465.135], ["M9", 15.600, 469.135], ["M9", 15.600, 473.135], ["M9", 15.600, 477.135], ["M9", 60.400, 11.135], ["M9", 60.400, 15.135], ["M9", 60.400, 19.135], ["M9", 60.400, 23.135], ["M9", 60.400, 27.135], ["M9", 60.400, 61.135], ["M9", 60.400, 65.135], ["M9", 60.400, 69.135], ["M9", 60.400, 73.135], ["M9", 60.400, 77.135], ["M9", 60.400, 111.135], ["M9", 60.400, 115.135], ["M9", 60.400, 119.135], ["M9", 60.400, 123.135], ["M9", 60.400, 127.135], ["M9", 60.400, 161.135], ["M9", 60.400, 165.135], ["M9", 60.400, 169.135], ["M9", 60.400, 173.135], ["M9", 60.400, 177.135], ["M9", 60.400, 211.135], ["M9", 60.400, 215.135], ["M9", 60.400, 219.135], ["M9", 60.400, 223.135], ["M9", 60.400, 227.135], ["M9", 60.400, 261.135], ["M9", 60.400, 265.135], ["M9", 60.400, 269.135], ["M9", 60.400, 273.135], ["M9", 60.400, 277.135], ["M9", 60.400, 311.135], ["M9", 60.400, 315.135], ["M9", 60.400, 319.135], ["M9", 60.400, 323.135], ["M9", 60.400, 327.135], ["M9", 60.400, 361.135], ["M9", 60.400, 365.135], ["M9", 60.400, 369.135], ["M9", 60.400, 373.135], ["M9", 60.400, 377.135], ["M9", 60.400, 411.135], ["M9", 60.400, 415.135], ["M9", 60.400, 419.135], ["M9", 60.400, 423.135], ["M9", 60.400, 427.135], ["M9", 60.400, 461.135], ["M9", 60.400, 465.135], ["M9", 60.400, 469.135], ["M9", 60.400, 473.135], ["M9", 60.400, 477.135], ["M9", 105.200, 11.135], ["M9", 105.200, 15.135], ["M9", 105.200, 19.135], ["M9", 105.200, 23.135], ["M9", 105.200, 27.135], ["M9", 105.200, 61.135], ["M9", 105.200, 65.135], ["M9", 105.200, 69.135], ["M9", 105.200, 73.135], ["M9", 105.200, 77.135], ["M9", 105.200, 111.135], ["M9", 105.200, 115.135], ["M9", 105.200, 119.135], ["M9", 105.200, 123.135], ["M9", 105.200, 127.135], ["M9", 105.200, 161.135], ["M9", 105.200, 165.135], ["M9", 105.200, 169.135], ["M9", 105.200, 173.135], ["M9", 105.200, 177.135], ["M9", 105.200, 211.135], ["M9", 105.200, 215.135], ["M9", 105.200, 219.135], ["M9", 105.200, 223.135], ["M9", 105.200, 227.135], ["M9", 105.200, 261.135], ["M9", 105.200, 265.135], ["M9", 105.200, 269.135], ["M9", 105.200, 273.135], ["M9", 105.200, 277.135], ["M9", 105.200, 311.135], ["M9", 105.200, 315.135], ["M9", 105.200, 319.135], ["M9", 105.200, 323.135], ["M9", 105.200, 327.135], ["M9", 105.200, 361.135], ["M9", 105.200, 365.135], ["M9", 105.200, 369.135], ["M9", 105.200, 373.135], ["M9", 105.200, 377.135], ["M9", 105.200, 411.135], ["M9", 105.200, 415.135], ["M9", 105.200, 419.135], ["M9", 105.200, 423.135], ["M9", 105.200, 427.135], ["M9", 105.200, 461.135], ["M9", 105.200, 465.135], ["M9", 105.200, 469.135], ["M9", 105.200, 473.135], ["M9", 105.200, 477.135], ["M9", 150.000, 11.135], ["M9", 150.000, 15.135], ["M9", 150.000, 19.135], ["M9", 150.000, 23.135], ["M9", 150.000, 27.135], ["M9", 150.000, 61.135], ["M9", 150.000, 65.135], ["M9", 150.000, 69.135], ["M9", 150.000, 73.135], ["M9", 150.000, 77.135], ["M9", 150.000, 111.135], ["M9", 150.000, 115.135], ["M9", 150.000, 119.135], ["M9", 150.000, 123.135], ["M9", 150.000, 127.135], ["M9", 150.000, 161.135], ["M9", 150.000, 165.135], ["M9", 150.000, 169.135], ["M9", 150.000, 173.135], ["M9", 150.000, 177.135], ["M9", 150.000, 211.135], ["M9", 150.000, 215.135], ["M9", 150.000, 219.135], ["M9", 150.000, 223.135], ["M9", 150.000, 227.135], ["M9", 150.000, 261.135], ["M9", 150.000, 265.135], ["M9", 150.000, 269.135], ["M9", 150.000, 273.135], ["M9", 150.000, 277.135], ["M9", 150.000, 311.135], ["M9", 150.000, 315.135], ["M9", 150.000, 319.135], ["M9", 150.000, 323.135], ["M9", 150.000, 327.135], ["M9", 150.000, 361.135], ["M9", 150.000, 365.135], ["M9", 150.000, 369.135], ["M9", 150.000, 373.135], ["M9", 150.000, 377.135], ["M9", 150.000, 411.135], ["M9", 150.000, 415.135], ["M9", 150.000, 419.135], ["M9", 150.000, 423.135], ["M9", 150.000, 427.135], ["M9", 150.000, 461.135], ["M9", 150.000, 465.135], ["M9", 150.000, 469.135], ["M9", 150.000, 473.135], ["M9", 150.000, 477.135], ["M9", 194.800, 11.135], ["M9", 194.800, 15.135], ["M9", 194.800, 19.135], ["M9", 194.800, 23.135], ["M9", 194.800, 27.135], ["M9", 194.800, 61.135], ["M9", 194.800, 65.135], ["M9", 194.800, 69.135], ["M9", 194.800, 73.135], ["M9", 194.800, 77.135], ["M9", 194.800, 111.135], ["M9", 194.800, 115.135], ["M9", 194.800, 119.135], ["M9", 194.800, 123.135], ["M9", 194.800, 127.135], ["M9", 194.800, 161.135], ["M9", 194.800, 165.135], ["M9", 194.800, 169.135], ["M9", 194.800, 173.135], ["M9", 194.800, 177.135], ["M9", 194.800, 211.135], ["M9", 194.800, 215.135], ["M9", 194.800, 219.135], ["M9", 194.800, 223.135], ["M9", 194.800, 227.135], ["M9", 194.800, 261.135], ["M9", 194.800, 265.135], ["M9", 194.800, 269.135], ["M9", 194.800, 273.135], ["M9", 194.800, 277.135], ["M9", 194.800, 311.135], ["M9", 194.800, 315.135], ["M9", 194.800, 319.135], ["M9", 194.800, 323.135], ["M9", 194.800, 327.135], ["M9", 194.800, 361.135], ["M9", 194.800, 365.135], ["M9", 194.800, 369.135], ["M9", 194.800, 373.135], ["M9", 194.800, 377.135], ["M9", 194.800, 411.135], ["M9", 194.800, 415.135], ["M9", 194.800, 419.135], ["M9", 194.800, 423.135], ["M9", 194.800, 427.135], ["M9", 194.800, 461.135], ["M9", 194.800, 465.135], ["M9", 194.800, 469.135], ["M9", 194.800, 473.135], ["M9", 194.800, 477.135], ["M9", 239.600, 11.135], ["M9", 239.600, 15.135], ["M9", 239.600, 19.135], ["M9", 239.600, 23.135], ["M9", 239.600, 27.135], ["M9", 239.600, 61.135], ["M9", 239.600, 65.135], ["M9", 239.600, 69.135], ["M9", 239.600, 73.135], ["M9", 239.600, 77.135], ["M9", 239.600, 111.135], ["M9", 239.600, 115.135], ["M9", 239.600, 119.135], ["M9", 239.600, 123.135], ["M9", 239.600, 127.135], ["M9", 239.600, 161.135], ["M9", 239.600, 165.135], ["M9", 239.600, 169.135], ["M9", 239.600, 173.135], ["M9", 239.600, 177.135], ["M9", 239.600, 211.135], ["M9", 239.600, 215.135], ["M9", 239.600, 219.135], ["M9", 239.600, 223.135], ["M9", 239.600, 227.135], ["M9", 239.600, 261.135], ["M9", 239.600, 265.135], ["M9", 239.600, 269.135], ["M9", 239.600, 273.135], ["M9", 239.600, 277.135], ["M9", 239.600, 311.135], ["M9", 239.600, 315.135], ["M9", 239.600, 319.135], ["M9", 239.600, 323.135], ["M9", 239.600, 327.135], ["M9", 239.600, 361.135], ["M9", 239.600, 365.135], ["M9", 239.600, 369.135], ["M9", 239.600, 373.135], ["M9", 239.600, 377.135], ["M9", 239.600, 411.135], ["M9", 239.600, 415.135], ["M9", 239.600, 419.135], ["M9", 239.600, 423.135], ["M9", 239.600, 427.135], ["M9", 239.600, 461.135], ["M9", 239.600, 465.135], ["M9", 239.600, 469.135], ["M9", 239.600, 473.135], ["M9", 239.600, 477.135], ["M9", 284.400, 11.135], ["M9", 284.400, 15.135], ["M9", 284.400, 19.135], ["M9", 284.400, 23.135], ["M9", 284.400, 27.135], ["M9", 284.400, 61.135], ["M9", 284.400, 65.135], ["M9", 284.400, 69.135], ["M9", 284.400, 73.135], ["M9", 284.400, 77.135], ["M9", 284.400, 111.135], ["M9", 284.400, 115.135], ["M9", 284.400, 119.135], ["M9", 284.400, 123.135], ["M9", 284.400, 127.135], ["M9", 284.400, 161.135], ["M9", 284.400, 165.135], ["M9", 284.400, 169.135], ["M9", 284.400, 173.135], ["M9", 284.400, 177.135], ["M9", 284.400, 211.135], ["M9", 284.400, 215.135], ["M9", 284.400, 219.135], ["M9", 284.400, 223.135], ["M9", 284.400, 227.135], ["M9", 284.400, 261.135], ["M9", 284.400, 265.135], ["M9", 284.400, 269.135], ["M9", 284.400, 273.135], ["M9", 284.400, 277.135], ["M9", 284.400, 311.135], ["M9", 284.400, 315.135], ["M9", 284.400, 319.135], ["M9", 284.400, 323.135], ["M9", 284.400, 327.135], ["M9", 284.400, 361.135], ["M9", 284.400, 365.135], ["M9", 284.400, 369.135], ["M9", 284.400, 373.135], ["M9", 284.400, 377.135], ["M9", 284.400, 411.135], ["M9", 284.400, 415.135], ["M9", 284.400, 419.135], ["M9", 284.400, 423.135], ["M9", 284.400, 427.135], ["M9", 284.400, 461.135], ["M9", 284.400, 465.135], ["M9", 284.400, 469.135], ["M9", 284.400, 473.135], ["M9", 284.400, 477.135], ["M9", 329.200, 11.135], ["M9", 329.200, 15.135], ["M9", 329.200, 19.135], ["M9", 329.200, 23.135], ["M9", 329.200, 27.135], ["M9", 329.200, 61.135], ["M9", 329.200, 65.135], ["M9", 329.200, 69.135], ["M9", 329.200, 73.135], ["M9", 329.200, 77.135], ["M9", 329.200, 111.135], ["M9", 329.200, 115.135], ["M9", 329.200, 119.135], ["M9", 329.200, 123.135], ["M9", 329.200, 127.135], ["M9", 329.200, 161.135], ["M9", 329.200, 165.135], ["M9", 329.200, 169.135], ["M9", 329.200, 173.135], ["M9", 329.200, 177.135], ["M9", 329.200, 211.135], ["M9", 329.200, 215.135], ["M9", 329.200, 219.135], ["M9", 329.200, 223.135], ["M9", 329.200, 227.135], ["M9", 329.200, 261.135], ["M9", 329.200, 265.135], ["M9", 329.200, 269.135], ["M9", 329.200, 273.135], ["M9", 329.200, 277.135], ["M9", 329.200, 311.135], ["M9", 329.200, 315.135], ["M9", 329.200, 319.135], ["M9", 329.200, 323.135], ["M9", 329.200, 327.135], ["M9", 329.200, 361.135], ["M9", 329.200, 365.135], ["M9", 329.200, 369.135], ["M9", 329.200, 373.135], ["M9", 329.200, 377.135], ["M9", 329.200, 411.135], ["M9", 329.200, 415.135], ["M9", 329.200, 419.135], ["M9", 329.200, 423.135], ["M9", 329.200, 427.135], ["M9", 329.200, 461.135], ["M9", 329.200, 465.135], ["M9", 329.200, 469.135], ["M9", 329.200, 473.135], ["M9", 329.200, 477.135]]
sources.VSS = [["M9", 12.400, 36.135], ["M9", 12.400, 40.135], ["M9", 12.400, 44.135], ["M9", 12.400, 48.135], ["M9", 12.400, 52.135], ["M9", 12.400, 86.135], ["M9", 12.400, 90.135], ["M9", 12.400, 94.135], ["M9", 12.400, 98.135], ["M9", 12.400, 102.135], ["M9", 12.400, 136.135], ["M9", 12.400, 140.135], ["M9", 12.400, 144.135], ["M9", 12.400, 148.135], ["M9", 12.400, 152.135], ["M9", 12.400, 186.135], ["M9", 12.400, 190.135], ["M9", 12.400, 194.135], ["M9", 12.400, 198.135], ["M9", 12.400, 202.135], ["M9", 12.400, 236.135], ["M9", 12.400, 240.135], ["M9", 12.400, 244.135], ["M9", 12.400, 248.135], ["M9", 12.400, 252.135], ["M9", 12.400, 286.135], ["M9", 12.400, 290.135], ["M9", 12.400, 294.135], ["M9", 12.400, 298.135], ["M9", 12.400, 302.135], ["M9", 12.400, 336.135], ["M9", 12.400, 340.135], ["M9", 12.400, 344.135], ["M9", 12.400, 348.135], ["M9", 12.400, 352.135], ["M9", 12.400, 386.135], ["M9", 12.400, 390.135], ["M9", 12.400, 394.135], ["M9", 12.400, 398.135], ["M9", 12.400, 402.135], ["M9", 12.400, 436.135], ["M9", 12.400, 440.135], ["M9", 12.400, 444.135], ["M9", 12.400, 448.135], ["M9", 12.400, 452.135], ["M9", 12.400, 486.135], ["M9", 12.400, 490.135], ["M9", 12.400, 494.135], ["M9", 12.400, 498.135], ["M9", 12.400, 502.135], ["M9", 57.200, 36.135], ["M9", 57.200, 40.135], ["M9", 57.200, 44.135], ["M9", 57.200, 48.135], ["M9", 57.200, 52.135], ["M9", 57.200, 86.135], ["M9", 57.200, 90.135], ["M9", 57.200, 94.135], ["M9", 57.200, 98.135], ["M9", 57.200, 102.135], ["M9", 57.200, 136.135], ["M9", 57.200, 140.135], ["M9", 57.200, 144.135], ["M9", 57.200, 148.135], ["M9", 57.200, 152.135], ["M9", 57.200, 186.135], ["M9", 57.200, 190.135], ["M9", 57.200, 194.135], ["M9", 57.200, 198.135], ["M9", 57.200, 202.135], ["M9", 57.200, 236.135], ["M9", 57.200, 240.135], ["M9", 57.200, 244.135], ["M9", 57.200, 248.135], ["M9", 57.200, 252.135], ["M9", 57.200, 286.135], ["M9", 57.200, 290.135], ["M9", 57.200, 294.135], ["M9", 57.200, 298.135], ["M9", 57.200, 302.135], ["M9", 57.200, 336.135], ["M9", 57.200, 340.135], ["M9", 57.200, 344.135], ["M9", 57.200, 348.135], ["M9", 57.200, 352.135], ["M9", 57.200, 386.135], ["M9", 57.200, 390.135], ["M9", 57.200, 394.135], ["M9", 57.200, 398.135], ["M9", 57.200, 402.135], ["M9", 57.200, 436.135], ["M9", 57.200, 440.135], ["M9", 57.200, 444.135], ["M9", 57.200, 448.135], ["M9", 57.200, 452.135], ["M9", 57.200, 486.135], ["M9", 57.200, 490.135], ["M9", 57.200, 494.135], ["M9", 57.200, 498.135], ["M9", 57.200, 502.135], ["M9", 102.000, 36.135], ["M9", 102.000, 40.135], ["M9", 102.000, 44.135], ["M9", 102.000, 48.135], ["M9", 102.000, 52.135], ["M9", 102.000, 86.135], ["M9", 102.000, 90.135], ["M9", 102.000, 94.135], ["M9", 102.000, 98.135], ["M9", 102.000, 102.135], ["M9", 102.000, 136.135], ["M9", 102.000, 140.135], ["M9", 102.000, 144.135], ["M9", 102.000, 148.135], ["M9", 102.000, 152.135], ["M9", 102.000, 186.135], ["M9", 102.000, 190.135], ["M9", 102.000, 194.135], ["M9", 102.000, 198.135], ["M9", 102.000, 202.135], ["M9", 102.000, 236.135], ["M9", 102.000, 240.135], ["M9", 102.000, 244.135], ["M9", 102.000, 248.135], ["M9", 102.000, 252.135], ["M9", 102.000, 286.135], ["M9", 102.000, 290.135], ["M9", 102.000, 294.135], ["M9", 102.000, 298.135], ["M9", 102.000, 302.135], ["M9", 102.000, 336.135], ["M9", 102.000, 340.135], ["M9", 102.000, 344.135], ["M9", 102.000, 348.135], ["M9", 102.000, 352.135], ["M9", 102.000, 386.135], ["M9", 102.000, 390.135], ["M9", 102.000, 394.135], ["M9", 102.000, 398.135], ["M9", 102.000, 402.135], ["M9", 102.000, 436.135], ["M9", 102.000, 440.135], ["M9", 102.000, 444.135], ["M9", 102.000, 448.135], ["M9", 102.000, 452.135], ["M9", 102.000, 486.135], ["M9", 102.000, 490.135], ["M9", 102.000, 494.135], ["M9", 102.000, 498.135], ["M9", 102.000, 502.135], ["M9", 146.800, 36.135], ["M9", 146.800, 40.135], ["M9", 146.800, 44.135], ["M9", 146.800, 48.135], ["M9", 146.800, 52.135], ["M9", 146.800, 86.135], ["M9", 146.800, 90.135], ["M9", 146.800, 94.135], ["M9", 146.800, 98.135], ["M9", 146.800, 102.135], ["M9", 146.800, 136.135], ["M9", 146.800, 140.135], ["M9", 146.800, 144.135], ["M9", 146.800, 148.135], ["M9", 146.800, 152.135], ["M9", 146.800, 186.135], ["M9", 146.800, 190.135], ["M9", 146.800, 194.135], ["M9", 146.800, 198.135], ["M9", 146.800, 202.135], ["M9", 146.800, 236.135], ["M9", 146.800, 240.135], ["M9", 146.800, 244.135], ["M9", 146.800, 248.135], ["M9", 146.800, 252.135], ["M9", 146.800, 286.135], ["M9", 146.800, 290.135], ["M9", 146.800, 294.135], ["M9", 146.800, 298.135], ["M9", 146.800, 302.135], ["M9", 146.800, 336.135], ["M9", 146.800, 340.135], ["M9", 146.800, 344.135], ["M9", 146.800, 348.135], ["M9", 146.800, 352.135], ["M9", 146.800, 386.135], ["M9", 146.800, 390.135], ["M9", 146.800, 394.135], ["M9", 146.800, 398.135], ["M9", 146.800, 402.135], ["M9", 146.800, 436.135], ["M9", 146.800, 440.135], ["M9", 146.800, 444.135], ["M9", 146.800, 448.135], ["M9", 146.800, 452.135], ["M9", 146.800, 486.135], ["M9", 146.800, 490.135], ["M9", 146.800, 494.135], ["M9", 146.800, 498.135], ["M9", 146.800, 502.135], ["M9", 191.600, 36.135], ["M9", 191.600, 40.135], ["M9", 191.600, 44.135], ["M9", 191.600, 48.135], ["M9", 191.600, 52.135], ["M9", 191.600, 86.135], ["M9", 191.600, 90.135], ["M9", 191.600, 94.135], ["M9", 191.600, 98.135], ["M9", 191.600, 102.135], ["M9", 191.600, 136.135], ["M9", 191.600, 140.135], ["M9", 191.600, 144.135], ["M9", 191.600, 148.135], ["M9", 191.600, 152.135], ["M9", 191.600, 186.135], ["M9", 191.600, 190.135], ["M9", 191.600, 194.135], ["M9", 191.600, 198.135], ["M9", 191.600, 202.135], ["M9", 191.600, 236.135], ["M9", 191.600, 240.135], ["M9", 191.600, 244.135], ["M9", 191.600, 248.135], ["M9", 191.600, 252.135], ["M9", 191.600, 286.135], ["M9", 191.600, 290.135], ["M9", 191.600, 294.135], ["M9", 191.600, 298.135], ["M9", 191.600, 302.135], ["M9", 191.600, 336.135], ["M9", 191.600, 340.135], ["M9", 191.600, 344.135], ["M9", 191.600, 348.135], ["M9", 191.600, 352.135], ["M9", 191.600, 386.135], ["M9", 191.600, 390.135], ["M9", 191.600, 394.135], ["M9", 191.600, 398.135], ["M9", 191.600, 402.135], ["M9", 191.600, 436.135], ["M9", 191.600, 440.135], ["M9", 191.600, 444.135], ["M9", 191.600, 448.135], ["M9", 191.600, 452.135], ["M9", 191.600, 486.135], ["M9", 191.600, 490.135], ["M9", 191.600, 494.135], ["M9", 191.600, 498.135], ["M9", 191.600, 502.135], ["M9", 236.400, 36.135], ["M9", 236.400, 40.135], ["M9", 236.400, 44.135], ["M9", 236.400, 48.135], ["M9", 236.400, 52.135], ["M9", 236.400, 86.135], ["M9", 236.400, 90.135], ["M9", 236.400, 94.135], ["M9", 236.400, 98.135], ["M9", 236.400, 102.135], ["M9", 236.400, 136.135], ["M9", 236.400, 140.135], ["M9", 236.400, 144.135], ["M9", 236.400, 148.135], ["M9", 236.400, 152.135], ["M9", 236.400, 186.135], ["M9", 236.400, 190.135], ["M9", 236.400, 194.135], ["M9", 236.400, 198.135], ["M9", 236.400, 202.135], ["M9", 236.400, 236.135], ["M9", 236.400, 240.135], ["M9", 236.400, 244.135], ["M9", 236.400, 248.135], ["M9", 236.400, 252.135], ["M9", 236.400, 286.135], ["M9", 236.400, 290.135], ["M9", 236.400, 294.135], ["M9", 236.400, 298.135], ["M9", 236.400, 302.135], ["M9", 236.400, 336.135], ["M9", 236.400, 340.135], ["M9", 236.400, 344.135], ["M9", 236.400, 348.135], ["M9", 236.400, 352.135], ["M9", 236.400, 386.135], ["M9", 236.400, 390.135], ["M9", 236.400, 394.135], ["M9", 236.400, 398.135], ["M9", 236.400, 402.135], ["M9", 236.400, 436.135], ["M9", 236.400, 440.135], ["M9", 236.400, 444.135], ["M9", 236.400, 448.135], ["M9", 236.400, 452.135], ["M9", 236.400, 486.135], ["M9", 236.400, 490.135], ["M9", 236.400, 494.135], ["M9", 236.400, 498.135], ["M9", 236.400, 502.135], ["M9", 281.200, 36.135], ["M9", 281.200, 40.135], ["M9", 281.200, 44.135], ["M9", 281.200, 48.135], ["M9", 281.200, 52.135], ["M9", 281.200, 86.135], ["M9", 281.200, 90.135], ["M9", 281.200, 94.135], ["M9", 281.200, 98.135], ["M9", 281.200, 102.135], ["M9", 281.200, 136.135], ["M9", 281.200, 140.135], ["M9", 281.200, 144.135], ["M9", 281.200, 148.135], ["M9", 281.200, 152.135], ["M9", 281.200, 186.135], ["M9", 281.200, 190.135], ["M9", 281.200, 194.135], ["M9", 281.200, 198.135], ["M9", 281.200, 202.135], ["M9", 281.200, 236.135], ["M9", 281.200, 240.135], ["M9", 281.200, 244.135], ["M9", 281.200, 248.135], ["M9", 281.200, 252.135], ["M9", 281.200, 286.135], ["M9", 281.200, 290.135], ["M9", 281.200, 294.135], ["M9", 281.200, 298.135], ["M9", 281.200, 302.135], ["M9", 281.200, 336.135], ["M9", 281.200, 340.135], ["M9", 281.200, 344.135], ["M9", 281.200, 348.135], ["M9", 281.200, 352.135], ["M9", 281.200, 386.135], ["M9", 281.200, 390.135], ["M9", 281.200, 394.135], ["M9", 281.200, 398.135], ["M9", 281.200, 402.135], ["M9", 281.200, 436.135], ["M9", 281.200, 440.135], ["M9", 281.200, 444.135], ["M9", 281.200, 448.135], ["M9", 281.200, 452.135], ["M9", 281.200, 486.135], ["M9", 281.200, 490.135], ["M9", 281.200, 494.135], ["M9", 281.200, 498.135], ["M9", 281.200, 502.135], ["M9", 326.000, 36.135], ["M9", 326.000, 40.135], ["M9", 326.000, 44.135], ["M9", 326.000, 48.135], ["M9", 326.000, 52.135], ["M9", 326.000, 86.135], ["M9", 326.000, 90.135], ["M9", 326.000, 94.135], ["M9", 326.000, 98.135], ["M9", 326.000, 102.135], ["M9", 326.000, 136.135], ["M9", 326.000, 140.135], ["M9", 326.000, 144.135], ["M9", 326.000, 148.135], ["M9", 326.000, 152.135], ["M9", 326.000, 186.135], ["M9", 326.000, 190.135], ["M9", 326.000, 194.135], ["M9", 326.000, 198.135], ["M9", 326.000, 202.135], ["M9", 326.000, 236.135], ["M9", 326.000, 240.135], ["M9", 326.000, 244.135], ["M9", 326.000, 248.135], ["M9", 326.000, 252.135], ["M9", 326.000, 286.135], ["M9", 326.000, 290.135], ["M9", 326.000, 294.135], ["M9", 326.000, 298.135], ["M9", 326.000, 302.135], ["M9", 326.000, 336.135], ["M9", 326.000, 340.135], ["M9", 326.000, 344.135], ["M9", 326.000, 348.135], ["M9", 326.000, 352.135], ["M9", 326.000, 386.135], ["M9", 326.000, 390.135], ["M9", 326.000, 394.135], ["M9", 326.000, 398.135], ["M9", 326.000, 402.135], ["M9", 326.000, 436.135], ["M9", 326.000, 440.135], ["M9", 326.000, 444.135], ["M9", 326.000, 448.135], ["M9", 326.000, 452.135], ["M9", 326.000, 486.135], ["M9", 326.000, 490.135], ["M9", 326.000, 494.135], ["M9", 326.000, 498.135], ["M9", 326.000, 502.135]]
