[power]
sources.VDD = [["M9", 21.700, 11.135], ["M9", 21.700, 15.135], ["M9", 21.700, 19.135], ["M9", 21.700, 23.135], ["M9", 21.700, 27.135], ["M9", 21.700, 61.135], ["M9", 21.700, 65.135], ["M9", 21.700, 69.135], ["M9", 21.700, 73.135], ["M9", 21.700, 77.135], ["M9", 21.700, 111.135], ["M9", 21.700, 115.135], ["M9", 21.700, 119.135], ["M9", 21.700, 123.135], ["M9", 21.700, 127.135], ["M9", 21.700, 161.135], ["M9", 21.700, 165.135], ["M9", 21.700, 169.135], ["M9", 21.700, 173.135], ["M9", 21.700, 177.135], ["M9", 21.700, 211.135], ["M9", 21.700, 215.135], ["M9", 21.700, 219.135], ["M9", 21.700, 223.135], ["M9", 21.700, 227.135], ["M9", 21.700, 261.135], ["M9", 21.700, 265.135], ["M9", 21.700, 269.135], ["M9", 21.700, 273.135], ["M9", 21.700, 277.135], ["M9", 21.700, 311.135], ["M9", 21.700, 315.135], ["M9", 21.700, 319.135], ["M9", 21.700, 323.135], ["M9", 21.700, 327.135], ["M9", 21.700, 361.135], ["M9", 21.700, 365.135], ["M9", 21.700, 369.135], ["M9", 21.700, 373.135], ["M9", 21.700, 377.135], ["M9", 21.700, 411.135], ["M9", 21.700, 415.135], ["M9", 21.700, 419.135], ["M9", 21.700, 423.135], ["M9", 21.700, 427.135], ["M9", 21.700, 461.135], ["M9", 21.700, 465.135], ["M9", 21.700, 469.135], ["M9", 21.700, 473.135], ["M9", 21.700, 477.135], ["M9", 71.700, 11.135], ["M9", 71.700, 15.135], ["M9", 71.700, 19.135], ["M9", 71.700, 23.135], ["M9", 71.700, 27.135], ["M9", 71.700, 61.135], ["M9", 71.700, 65.135], ["M9", 71.700, 69.135], ["M9", 71.700, 73.135], ["M9", 71.700, 77.135], ["M9", 71.700, 111.135], ["M9", 71.700, 115.135], ["M9", 71.700, 119.135], ["M9", 71.700, 123.135], ["M9", 71.700, 127.135], ["M9", 71.700, 161.135], ["M9", 71.700, 165.135], ["M9", 71.700, 169.135], ["M9", 71.700, 173.135], ["M9", 71.700, 177.135], ["M9", 71.700, 211.135], ["M9", 71.700, 215.135], ["M9", 71.700, 219.135], ["M9", 71.700, 223.135], ["M9", 71.700, 227.135], ["M9", 71.700, 261.135], ["M9", 71.700, 265.135], ["M9", 71.700, 269.135], ["M9", 71.700, 273.135], ["M9", 71.700, 277.135], ["M9", 71.700, 311.135], ["M9", 71.700, 315.135], ["M9", 71.700, 319.135], ["M9", 71.700, 323.135], ["M9", 71.700, 327.135], ["M9", 71.700, 361.135], ["M9", 71.700, 365.135], ["M9", 71.700, 369.135], ["M9", 71.700, 373.135], ["M9", 71.700, 377.135], ["M9", 71.700, 411.135], ["M9", 71.700, 415.135], ["M9", 71.700, 419.135], ["M9", 71.700, 423.135], ["M9", 71.700, 427.135], ["M9", 71.700, 461.135], ["M9", 71.700, 465.135], ["M9", 71.700, 469.135], ["M9", 71.700, 473.135], ["M9", 71.700, 477.135], ["M9", 121.700, 11.135], ["M9", 121.700, 15.135], ["M9", 121.700, 19.135], ["M9", 121.700, 23.135], ["M9", 121.700, 27.135], ["M9", 121.700, 61.135], ["M9", 121.700, 65.135], ["M9", 121.700, 69.135], ["M9", 121.700, 73.135], ["M9", 121.700, 77.135], ["M9", 121.700, 111.135], ["M9", 121.700, 115.135], ["M9", 121.700, 119.135], ["M9", 121.700, 123.135], ["M9", 121.700, 127.135], ["M9", 121.700, 161.135], ["M9", 121.700, 165.135], ["M9", 121.700, 169.135], ["M9", 121.700, 173.135], ["M9", 121.700, 177.135], ["M9", 121.700, 211.135], ["M9", 121.700, 215.135], ["M9", 121.700, 219.135], ["M9", 121.700, 223.135], ["M9", 121.700, 227.135], ["M9", 121.700, 261.135], ["M9", 121.700, 265.135], ["M9", 121.700, 269.135], ["M9", 121.700, 273.135], ["M9", 121.700, 277.135], ["M9", 121.700, 311.135], ["M9", 121.700, 315.135], ["M9", 121.700, 319.135], ["M9", 121.700, 323.135], ["M9", 121.700, 327.135], ["M9", 121.700, 361.135], ["M9", 121.700, 365.135], ["M9", 121.700, 369.135], ["M9", 121.700, 373.135], ["M9", 121.700, 377.135], ["M9", 121.700, 411.135], ["M9", 121.700, 415.135], ["M9", 121.700, 419.135], ["M9", 121.700, 423.135], ["M9", 121.700, 427.135], ["M9", 121.700, 461.135], ["M9", 121.700, 465.135], ["M9", 121.700, 469.135], ["M9", 121.700, 473.135], ["M9", 121.700, 477.135], ["M9", 171.700, 11.135], ["M9", 171.700, 15.135], ["M9", 171.700, 19.135], ["M9", 171.700, 23.135], ["M9", 171.700, 27.135], ["M9", 171.700, 61.135], ["M9", 171.700, 65.135], ["M9", 171.700, 69.135], ["M9", 171.700, 73.135], ["M9", 171.700, 77.135], ["M9", 171.700, 111.135], ["M9", 171.700, 115.135], ["M9", 171.700, 119.135], ["M9", 171.700, 123.135], ["M9", 171.700, 127.135], ["M9", 171.700, 161.135], ["M9", 171.700, 165.135], ["M9", 171.700, 169.135], ["M9", 171.700, 173.135], ["M9", 171.700, 177.135], ["M9", 171.700, 211.135], ["M9", 171.700, 215.135], ["M9", 171.700, 219.135], ["M9", 171.700, 223.135], ["M9", 171.700, 227.135], ["M9", 171.700, 261.135], ["M9", 171.700, 265.135], ["M9", 171.700, 269.135], ["M9", 171.700, 273.135], ["M9", 171.700, 277.135], ["M9", 171.700, 311.135], ["M9", 171.700, 315.135], ["M9", 171.700, 319.135], ["M9", 171.700, 323.135], ["M9", 171.700, 327.135], ["M9", 171.700, 361.135], ["M9", 171.700, 365.135], ["M9", 171.700, 369.135], ["M9", 171.700, 373.135], ["M9", 171.700, 377.135], ["M9", 171.700, 411.135], ["M9", 171.700, 415.135], ["M9", 171.700, 419.135], ["M9", 171.700, 423.135], ["M9", 171.700, 427.135], ["M9", 171.700, 461.135], ["M9", 171.700, 465.135], ["M9", 171.700, 469.135], ["M9", 171.700, 473.135], ["M9", 171.700, 477.135], ["M9", 221.700, 11.135], ["M9", 221.700, 15.135], ["M9", 221.700, 19.135], ["M9", 221.700, 23.135], ["M9", 221.700, 27.135], ["M9", 221.700, 61.135], ["M9", 221.700, 65.135], ["M9", 221.700, 69.135], ["M9", 221.700, 73.135], ["M9", 221.700, 77.135], ["M9", 221.700, 111.135], ["M9", 221.700, 115.135], ["M9", 221.700, 119.135], ["M9", 221.700, 123.135], ["M9", 221.700, 127.135], ["M9", 221.700, 161.135], ["M9", 221.700, 165.135], ["M9", 221.700, 169.135], ["M9", 221.700, 173.135], ["M9", 221.700, 177.135], ["M9", 221.700, 211.135], ["M9", 221.700, 215.135], ["M9", 221.700, 219.135], ["M9", 221.700, 223.135], ["M9", 221.700, 227.135], ["M9", 221.700, 261.135], ["M9", 221.700, 265.135], ["M9", 221.700, 269.135], ["M9", 221.700, 273.135], ["M9", 221.700, 277.135], ["M9", 221.700, 311.135], ["M9", 221.700, 315.135], ["M9", 221.700, 319.135], ["M9", 221.700, 323.135], ["M9", 221.700, 327.135], ["M9", 221.700, 361.135], ["M9", 221.700, 365.135], ["M9", 221.700, 369.135], ["M9", 221.700, 373.135], ["M9", 221.700, 377.135], ["M9", 221.700, 411.135], ["M9", 221.700, 415.135], ["M9", 221.700, 419.135], ["M9", 221.700, 423.135], ["M9", 221.700, 427.135], ["M9", 221.700, 461.135], ["M9", 221.700, 465.135], ["M9", 221.700, 469.135], ["M9", 221.700, 473.135], ["M9", 221.700, 477.135], ["M9", 271.700, 11.135], ["M9", 271.700, 15.135], ["M9", 271.700, 19.135], ["M9", 271.700, 23.135], ["M9", 271.700, 27.135], ["M9", 271.700, 61.135], ["M9", 271.700, 65.135], ["M9", 271.700, 69.135], ["M9", 271.700, 73.135], ["M9", 271.700, 77.135], ["M9", 271.700, 111.135], ["M9", 271.700, 115.135], ["M9", 271.700, 119.135], ["M9", 271.700, 123.135], ["M9", 271.700, 127.135], ["M9", 271.700, 161.135], ["M9", 271.700, 165.135], ["M9", 271.700, 169.135], ["M9", 271.700, 173.135], ["M9", 271.700, 177.135], ["M9", 271.700, 211.135], ["M9", 271.700, 215.135], ["M9", 271.700, 219.135], ["M9", 271.700, 223.135], ["M9", 271.700, 227.135], ["M9", 271.700, 261.135], ["M9", 271.700, 265.135], ["M9", 271.700, 269.135], ["M9", 271.700, 273.135], ["M9", 271.700, 277.135], ["M9", 271.700, 311.135], ["M9", 271.700, 315.135], ["M9", 271.700, 319.135], ["M9", 271.700, 323.135], ["M9", 271.700, 327.135], ["M9", 271.700, 361.135], ["M9", 271.700, 365.135], ["M9", 271.700, 369.135], ["M9", 271.700, 373.135], ["M9", 271.700, 377.135], ["M9", 271.700, 411.135], ["M9", 271.700, 415.135], ["M9", 271.700, 419.135], ["M9", 271.700, 423.135], ["M9", 271.700, 427.135], ["M9", 271.700, 461.135], ["M9", 271.700, 465.135], ["M9", 271.700, 469.135], ["M9", 271.700, 473.135], ["M9", 271.700, 477.135], ["M9", 321.700, 11.135], ["M9", 321.700, 15.135], ["M9", 321.700, 19.135], ["M9", 321.700, 23.135], ["M9", 321.700, 27.135], ["M9", 321.700, 61.135], ["M9", 321.700, 65.135], ["M9", 321.700, 69.135], ["M9", 321.700, 73.135], ["M9", 321.700, 77.135], ["M9", 321.700, 111.135], ["M9", 321.700, 115.135], ["M9", 321.700, 119.135], ["M9", 321.700, 123.135], ["M9", 321.700, 127.135], ["M9", 321.700, 161.135], ["M9", 321.700, 165.135], ["M9", 321.700, 169.135], ["M9", 321.700, 173.135], ["M9", 321.700, 177.135], ["M9", 321.700, 211.135], ["M9", 321.700, 215.135], ["M9", 321.700, 219.135], ["M9", 321.700, 223.135], ["M9", 321.700, 227.135], ["M9", 321.700, 261.135], ["M9", 321.700, 265.135], ["M9", 321.700, 269.135], ["M9", 321.700, 273.135], ["M9", 321.700, 277.135], ["M9", 321.700, 311.135], ["M9", 321.700, 315.135], ["M9", 321.700, 319.135], ["M9", 321.700, 323.135], ["M9", 321.700, 327.135], ["M9", 321.700, 361.135], ["M9", 321.700, 365.135], ["M9", 321.700, 369.135], ["M9", 321.700, 373.135], ["M9", 321.700, 377.135], ["M9", 321.700, 411.135], ["M9", 321.700, 415.135], ["M9", 321.700, 419.135], ["M9", 321.700, 423.135], ["M9", 321.700, 427.135], ["M9", 321.700, 461.135], ["M9", 321.700, 465.135], ["M9", 321.700, 469.135], ["M9", 321.700, 473.135], ["M9", 321.700, 477.135]]
sources.VSS = [["M9", 18.500, 36.135], ["M9", 18.500, 40.135], ["M9", 18.500, 44.135], ["M9", 18.500, 48.135], ["M9", 18.500, 52.135], ["M9", 18.500, 86.135], ["M9", 18.500, 90.135], ["M9", 18.500, 94.135], ["M9", 18.500, 98.135], ["M9", 18.500, 102.135], ["M9", 18.500, 136.135], ["M9", 18.500, 140.135], ["M9", 18.500, 144.135], ["M9", 18.500, 148.135], ["M9", 18.500, 152.135], ["M9", 18.500, 186.135], ["M9", 18.500, 190.135], ["M9", 18.500, 194.135], ["M9", 18.500, 198.135], ["M9", 18.500, 202.135], ["M9", 18.500, 236.135], ["M9", 18.500, 240.135], ["M9", 18.500, 244.135], ["M9", 18.500, 248.135], ["M9", 18.500, 252.135], ["M9", 18.500, 286.135], ["M9", 18.500, 290.135], ["M9", 18.500, 294.135], ["M9", 18.500, 298.135], ["M9", 18.500, 302.135], ["M9", 18.500, 336.135], ["M9", 18.500, 340.135], ["M9", 18.500, 344.135], ["M9", 18.500, 348.135], ["M9", 18.500, 352.135], ["M9", 18.500, 386.135], ["M9", 18.500, 390.135], ["M9", 18.500, 394.135], ["M9", 18.500, 398.135], ["M9", 18.500, 402.135], ["M9", 18.500, 436.135], ["M9", 18.500, 440.135], ["M9", 18.500, 444.135], ["M9", 18.500, 448.135], ["M9", 18.500, 452.135], ["M9", 18.500, 486.135], ["M9", 18.500, 490.135], ["M9", 18.500, 494.135], ["M9", 18.500, 498.135], ["M9", 18.500, 502.135], ["M9", 68.500, 36.135], ["M9", 68.500, 40.135], ["M9", 68.500, 44.135], ["M9", 68.500, 48.135], ["M9", 68.500, 52.135], ["M9", 68.500, 86.135], ["M9", 68.500, 90.135], ["M9", 68.500, 94.135], ["M9", 68.500, 98.135], ["M9", 68.500, 102.135], ["M9", 68.500, 136.135], ["M9", 68.500, 140.135], ["M9", 68.500, 144.135], ["M9", 68.500, 148.135], ["M9", 68.500, 152.135], ["M9", 68.500, 186.135], ["M9", 68.500, 190.135], ["M9", 68.500, 194.135], ["M9", 68.500, 198.135], ["M9", 68.500, 202.135], ["M9", 68.500, 236.135], ["M9", 68.500, 240.135], ["M9", 68.500, 244.135], ["M9", 68.500, 248.135], ["M9", 68.500, 252.135], ["M9", 68.500, 286.135], ["M9", 68.500, 290.135], ["M9", 68.500, 294.135], ["M9", 68.500, 298.135], ["M9", 68.500, 302.135], ["M9", 68.500, 336.135], ["M9", 68.500, 340.135], ["M9", 68.500, 344.135], ["M9", 68.500, 348.135], ["M9", 68.500, 352.135], ["M9", 68.500, 386.135], ["M9", 68.500, 390.135], ["M9", 68.500, 394.135], ["M9", 68.500, 398.135], ["M9", 68.500, 402.135], ["M9", 68.500, 436.135], ["M9", 68.500, 440.135], ["M9", 68.500, 444.135], ["M9", 68.500, 448.135], ["M9", 68.500, 452.135], ["M9", 68.500, 486.135], ["M9", 68.500, 490.135], ["M9", 68.500, 494.135], ["M9", 68.500, 498.135], ["M9", 68.500, 502.135], ["M9", 118.500, 36.135], ["M9", 118.500, 40.135], ["M9", 118.500, 44.135], ["M9", 118.500, 48.135], ["M9", 118.500, 52.135], ["M9", 118.500, 86.135], ["M9", 118.500, 90.135], ["M9", 118.500, 94.135], ["M9", 118.500, 98.135], ["M9", 118.500, 102.135], ["M9", 118.500, 136.135], ["M9", 118.500, 140.135], ["M9", 118.500, 144.135], ["M9", 118.500, 148.135], ["M9", 118.500, 152.135], ["M9", 118.500, 186.135], ["M9", 118.500, 190.135], ["M9", 118.500, 194.135], ["M9", 118.500, 198.135], ["M9", 118.500, 202.135], ["M9", 118.500, 236.135], ["M9", 118.500, 240.135], ["M9", 118.500, 244.135], ["M9", 118.500, 248.135], ["M9", 118.500, 252.135], ["M9", 118.500, 286.135], ["M9", 118.500, 290.135], ["M9", 118.500, 294.135], ["M9", 118.500, 298.135], ["M9", 118.500, 302.135], ["M9", 118.500, 336.135], ["M9", 118.500, 340.135], ["M9", 118.500, 344.135], ["M9", 118.500, 348.135], ["M9", 118.500, 352.135], ["M9", 118.500, 386.135], ["M9", 118.500, 390.135], ["M9", 118.500, 394.135], ["M9", 118.500, 398.135], ["M9", 118.500, 402.135], ["M9", 118.500, 436.135], ["M9", 118.500, 440.135], ["M9", 118.500, 444.135], ["M9", 118.500, 448.135], ["M9", 118.500, 452.135], ["M9", 118.500, 486.135], ["M9", 118.500, 490.135], ["M9", 118.500, 494.135], ["M9", 118.500, 498.135], ["M9", 118.500, 502.135], ["M9", 168.500, 36.135], ["M9", 168.500, 40.135], ["M9", 168.500, 44.135], ["M9", 168.500, 48.135], ["M9", 168.500, 52.135], ["M9", 168.500, 86.135], ["M9", 168.500, 90.135], ["M9", 168.500, 94.135], ["M9", 168.500, 98.135], ["M9", 168.500, 102.135], ["M9", 168.500, 136.135], ["M9", 168.500, 140.135], ["M9", 168.500, 144.135], ["M9", 168.500, 148.135], ["M9", 168.500, 152.135], ["M9", 168.500, 186.135], ["M9", 168.500, 190.135], ["M9", 168.500, 194.135], ["M9", 168.500, 198.135], ["M9", 168.500, 202.135], ["M9", 168.500, 236.135], ["M9", 168.500, 240.135], ["M9", 168.500, 244.135], ["M9", 168.500, 248.135], ["M9", 168.500, 252.135], ["M9", 168.500, 286.135], ["M9", 168.500, 290.135], ["M9", 168.500, 294.135], ["M9", 168.500, 298.135], ["M9", 168.500, 302.135], ["M9", 168.500, 336.135], ["M9", 168.500, 340.135], ["M9", 168.500, 344.135], ["M9", 168.500, 348.135], ["M9", 168.500, 352.135], ["M9", 168.500, 386.135], ["M9", 168.500, 390.135], ["M9", 168.500, 394.135], ["M9", 168.500, 398.135], ["M9", 168.500, 402.135], ["M9", 168.500, 436.135], ["M9", 168.500, 440.135], ["M9", 168.500, 444.135], ["M9", 168.500, 448.135], ["M9", 168.500, 452.135], ["M9", 168.500, 486.135], ["M9", 168.500, 490.135], ["M9", 168.500, 494.135], ["M9", 168.500, 498.135], ["M9", 168.500, 502.135], ["M9", 218.500, 36.135], ["M9", 218.500, 40.135], ["M9", 218.500, 44.135], ["M9", 218.500, 48.135], ["M9", 218.500, 52.135], ["M9", 218.500, 86.135], ["M9", 218.500, 90.135], ["M9", 218.500, 94.135], ["M9", 218.500, 98.135], ["M9", 218.500, 102.135], ["M9", 218.500, 136.135], ["M9", 218.500, 140.135], ["M9", 218.500, 144.135], ["M9", 218.500, 148.135], ["M9", 218.500, 152.135], ["M9", 218.500, 186.135], ["M9", 218.500, 190.135], ["M9", 218.500, 194.135], ["M9", 218.500, 198.135], ["M9", 218.500, 202.135], ["M9", 218.500, 236.135], ["M9", 218.500, 240.135], ["M9", 218.500, 244.135], ["M9", 218.500, 248.135], ["M9", 218.500, 252.135], ["M9", 218.500, 286.135], ["M9", 218.500, 290.135], ["M9", 218.500, 294.135], ["M9", 218.500, 298.135], ["M9", 218.500, 302.135], ["M9", 218.500, 336.135], ["M9", 218.500, 340.135], ["M9", 218.500, 344.135], ["M9", 218.500, 348.135], ["M9", 218.500, 352.135], ["M9", 218.500, 386.135], ["M9", 218.500, 390.135], ["M9", 218.500, 394.135], ["M9", 218.500, 398.135], ["M9", 218.500, 402.135], ["M9", 218.500, 436.135], ["M9", 218.500, 440.135], ["M9", 218.500, 444.135], ["M9", 218.500, 448.135], ["M9", 218.500, 452.135], ["M9", 218.500, 486.135], ["M9", 218.500, 490.135], ["M9", 218.500, 494.135], ["M9", 218.500, 498.135], ["M9", 218.500, 502.135], ["M9", 268.500, 36.135], ["M9", 268.500, 40.135], ["M9", 268.500, 44.135], ["M9", 268.500, 48.135], ["M9", 268.500, 52.135], ["M9", 268.500, 86.135], ["M9", 268.500, 90.135], ["M9", 268.500, 94.135], ["M9", 268.500, 98.135], ["M9", 268.500, 102.135], ["M9", 268.500, 136.135], ["M9", 268.500, 140.135], ["M9", 268.500, 144.135], ["M9", 268.500, 148.135], ["M9", 268.500, 152.135], ["M9", 268.500, 186.135], ["M9", 268.500, 190.135], ["M9", 268.500, 194.135], ["M9", 268.500, 198.135], ["M9", 268.500, 202.135], ["M9", 268.500, 236.135], ["M9", 268.500, 240.135], ["M9", 268.500, 244.135], ["M9", 268.500, 248.135], ["M9", 268.500, 252.135], ["M9", 268.500, 286.135], ["M9", 268.500, 290.135], ["M9", 268.500, 294.135], ["M9", 268.500, 298.135], ["M9", 268.500, 302.135], ["M9", 268.500, 336.135], ["M9", 268.500, 340.135], ["M9", 268.500, 344.135], ["M9", 268.500, 348.135], ["M9", 268.500, 352.135], ["M9", 268.500, 386.135], ["M9", 268.500, 390.135], ["M9", 268.500, 394.135], ["M9", 268.500, 398.135], ["M9", 268.500, 402.135], ["M9", 268.500, 436.135], ["M9", 268.500, 440.135], ["M9", 268.500, 444.135], ["M9", 268.500, 448.135], ["M9", 268.500, 452.135], ["M9", 268.500, 486.135], ["M9", 268.500, 490.135], ["M9", 268.500, 494.135], ["M9", 268.500, 498.135], ["M9", 268.500, 502.135], ["M9", 318.500, 36.135], ["M9", 318.500, 40.135], ["M9", 318.500, 44.135], ["M9", 318.500, 48.135], ["M9", 318.500, 52.135], ["M9", 318.500, 86.135], ["M9", 318.500, 90.135], ["M9", 318.500, 94.135], ["M9", 318.500, 98.135], ["M9", 318.500, 102.135], ["M9", 318.500, 136.135], ["M9", 318.500, 140.135], ["M9", 318.500, 144.135], ["M9", 318.500, 148.135], ["M9", 318.500, 152.135], ["M9", 318.500, 186.135], ["M9", 318.500, 190.135], ["M9", 318.500, 194.135], ["M9", 318.500, 198.135], ["M9", 318.500, 202.135], ["M9", 318.500, 236.135], ["M9", 318.500, 240.135], ["M9", 318.500, 244.135], ["M9", 318.500, 248.135], ["M9", 318.500, 252.135], ["M9", 318.500, 286.135], ["M9", 318.500, 290.135], ["M9", 318.500, 294.135], ["M9", 318.500, 298.135], ["M9", 318.500, 302.135], ["M9", 318.500, 336.135], ["M9", 318.500, 340.135], ["M9", 318.500, 344.135], ["M9", 318.500, 348.135], ["M9", 318.500, 352.135], ["M9", 318.500, 386.135], ["M9", 318.500, 390.135], ["M9", 318.500, 394.135], ["M9", 318.500, 398.135], ["M9", 318.500, 402.135], ["M9", 318.500, 436.135], ["M9", 318.500, 440.135], ["M9", 318.500, 444.135], ["M9", 318.500, 448.135], ["M9", 318.500, 452.135], ["M9", 318.500, 486.135], ["M9", 318.500, 490.135], ["M9", 318.500, 494.135], ["M9", 318.500, 498.135], ["M9", 318.500, 502.135]]
