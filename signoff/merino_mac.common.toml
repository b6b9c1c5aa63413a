# the block's sign-off settings that both speed grades share: its supply feed
# points, the specification's port budgets in shift mode, the scan ports,
# crossings and allowances. Each grade's configuration includes this file
# with the locked limits and adds its modes, its tile run and the tile's power.

# feed points: the fabric's pads, 16 um long, sit on the outer M9 straps of
# their rail, 43.2 um apart across the column; VSS pads stand at the tiles'
# edges and VDD pads at their middles and over the control region, and each
# pad feeds its strap every 2 um along its length
[power]
# begin feed points
# generated from the feed pattern by python3 scripts/power_sources.py signoff/merino_mac.common.toml
# and checked with --check, so change the pattern in the script rather than these lists
sources.VDD = [
  ["M9", 8.0, 16.84], ["M9", 8.0, 18.84], ["M9", 8.0, 20.84], ["M9", 8.0, 22.84], ["M9", 8.0, 24.84], ["M9", 8.0, 26.84], ["M9", 8.0, 28.84], ["M9", 8.0, 30.84], ["M9", 8.0, 32.84], ["M9", 51.2, 16.84], ["M9", 51.2, 18.84], ["M9", 51.2, 20.84], ["M9", 51.2, 22.84], ["M9", 51.2, 24.84], ["M9", 51.2, 26.84], ["M9", 51.2, 28.84], ["M9", 51.2, 30.84], ["M9", 51.2, 32.84],
  ["M9", 8.0, 62.2], ["M9", 8.0, 64.2], ["M9", 8.0, 66.2], ["M9", 8.0, 68.2], ["M9", 8.0, 70.2], ["M9", 8.0, 72.2], ["M9", 8.0, 74.2], ["M9", 8.0, 76.2], ["M9", 8.0, 78.2], ["M9", 51.2, 62.2], ["M9", 51.2, 64.2], ["M9", 51.2, 66.2], ["M9", 51.2, 68.2], ["M9", 51.2, 70.2], ["M9", 51.2, 72.2], ["M9", 51.2, 74.2], ["M9", 51.2, 76.2], ["M9", 51.2, 78.2],
  ["M9", 8.0, 107.56], ["M9", 8.0, 109.56], ["M9", 8.0, 111.56], ["M9", 8.0, 113.56], ["M9", 8.0, 115.56], ["M9", 8.0, 117.56], ["M9", 8.0, 119.56], ["M9", 8.0, 121.56], ["M9", 8.0, 123.56], ["M9", 51.2, 107.56], ["M9", 51.2, 109.56], ["M9", 51.2, 111.56], ["M9", 51.2, 113.56], ["M9", 51.2, 115.56], ["M9", 51.2, 117.56], ["M9", 51.2, 119.56], ["M9", 51.2, 121.56], ["M9", 51.2, 123.56],
  ["M9", 8.0, 152.92], ["M9", 8.0, 154.92], ["M9", 8.0, 156.92], ["M9", 8.0, 158.92], ["M9", 8.0, 160.92], ["M9", 8.0, 162.92], ["M9", 8.0, 164.92], ["M9", 8.0, 166.92], ["M9", 8.0, 168.92], ["M9", 51.2, 152.92], ["M9", 51.2, 154.92], ["M9", 51.2, 156.92], ["M9", 51.2, 158.92], ["M9", 51.2, 160.92], ["M9", 51.2, 162.92], ["M9", 51.2, 164.92], ["M9", 51.2, 166.92], ["M9", 51.2, 168.92],
  ["M9", 8.0, 198.28], ["M9", 8.0, 200.28], ["M9", 8.0, 202.28], ["M9", 8.0, 204.28], ["M9", 8.0, 206.28], ["M9", 8.0, 208.28], ["M9", 8.0, 210.28], ["M9", 8.0, 212.28], ["M9", 8.0, 214.28], ["M9", 51.2, 198.28], ["M9", 51.2, 200.28], ["M9", 51.2, 202.28], ["M9", 51.2, 204.28], ["M9", 51.2, 206.28], ["M9", 51.2, 208.28], ["M9", 51.2, 210.28], ["M9", 51.2, 212.28], ["M9", 51.2, 214.28],
  ["M9", 8.0, 243.64], ["M9", 8.0, 245.64], ["M9", 8.0, 247.64], ["M9", 8.0, 249.64], ["M9", 8.0, 251.64], ["M9", 8.0, 253.64], ["M9", 8.0, 255.64], ["M9", 8.0, 257.64], ["M9", 8.0, 259.64], ["M9", 51.2, 243.64], ["M9", 51.2, 245.64], ["M9", 51.2, 247.64], ["M9", 51.2, 249.64], ["M9", 51.2, 251.64], ["M9", 51.2, 253.64], ["M9", 51.2, 255.64], ["M9", 51.2, 257.64], ["M9", 51.2, 259.64],
  ["M9", 8.0, 289.0], ["M9", 8.0, 291.0], ["M9", 8.0, 293.0], ["M9", 8.0, 295.0], ["M9", 8.0, 297.0], ["M9", 8.0, 299.0], ["M9", 8.0, 301.0], ["M9", 8.0, 303.0], ["M9", 8.0, 305.0], ["M9", 51.2, 289.0], ["M9", 51.2, 291.0], ["M9", 51.2, 293.0], ["M9", 51.2, 295.0], ["M9", 51.2, 297.0], ["M9", 51.2, 299.0], ["M9", 51.2, 301.0], ["M9", 51.2, 303.0], ["M9", 51.2, 305.0],
  ["M9", 8.0, 334.36], ["M9", 8.0, 336.36], ["M9", 8.0, 338.36], ["M9", 8.0, 340.36], ["M9", 8.0, 342.36], ["M9", 8.0, 344.36], ["M9", 8.0, 346.36], ["M9", 8.0, 348.36], ["M9", 8.0, 350.36], ["M9", 51.2, 334.36], ["M9", 51.2, 336.36], ["M9", 51.2, 338.36], ["M9", 51.2, 340.36], ["M9", 51.2, 342.36], ["M9", 51.2, 344.36], ["M9", 51.2, 346.36], ["M9", 51.2, 348.36], ["M9", 51.2, 350.36],
  ["M9", 8.0, 379.72], ["M9", 8.0, 381.72], ["M9", 8.0, 383.72], ["M9", 8.0, 385.72], ["M9", 8.0, 387.72], ["M9", 8.0, 389.72], ["M9", 8.0, 391.72], ["M9", 8.0, 393.72], ["M9", 8.0, 395.72], ["M9", 51.2, 379.72], ["M9", 51.2, 381.72], ["M9", 51.2, 383.72], ["M9", 51.2, 385.72], ["M9", 51.2, 387.72], ["M9", 51.2, 389.72], ["M9", 51.2, 391.72], ["M9", 51.2, 393.72], ["M9", 51.2, 395.72],
  ["M9", 8.0, 425.08], ["M9", 8.0, 427.08], ["M9", 8.0, 429.08], ["M9", 8.0, 431.08], ["M9", 8.0, 433.08], ["M9", 8.0, 435.08], ["M9", 8.0, 437.08], ["M9", 8.0, 439.08], ["M9", 8.0, 441.08], ["M9", 51.2, 425.08], ["M9", 51.2, 427.08], ["M9", 51.2, 429.08], ["M9", 51.2, 431.08], ["M9", 51.2, 433.08], ["M9", 51.2, 435.08], ["M9", 51.2, 437.08], ["M9", 51.2, 439.08], ["M9", 51.2, 441.08],
  ["M9", 8.0, 470.44], ["M9", 8.0, 472.44], ["M9", 8.0, 474.44], ["M9", 8.0, 476.44], ["M9", 8.0, 478.44], ["M9", 8.0, 480.44], ["M9", 8.0, 482.44], ["M9", 8.0, 484.44], ["M9", 8.0, 486.44], ["M9", 51.2, 470.44], ["M9", 51.2, 472.44], ["M9", 51.2, 474.44], ["M9", 51.2, 476.44], ["M9", 51.2, 478.44], ["M9", 51.2, 480.44], ["M9", 51.2, 482.44], ["M9", 51.2, 484.44], ["M9", 51.2, 486.44],
  ["M9", 8.0, 515.8], ["M9", 8.0, 517.8], ["M9", 8.0, 519.8], ["M9", 8.0, 521.8], ["M9", 8.0, 523.8], ["M9", 8.0, 525.8], ["M9", 8.0, 527.8], ["M9", 8.0, 529.8], ["M9", 8.0, 531.8], ["M9", 51.2, 515.8], ["M9", 51.2, 517.8], ["M9", 51.2, 519.8], ["M9", 51.2, 521.8], ["M9", 51.2, 523.8], ["M9", 51.2, 525.8], ["M9", 51.2, 527.8], ["M9", 51.2, 529.8], ["M9", 51.2, 531.8],
  ["M9", 8.0, 561.16], ["M9", 8.0, 563.16], ["M9", 8.0, 565.16], ["M9", 8.0, 567.16], ["M9", 8.0, 569.16], ["M9", 8.0, 571.16], ["M9", 8.0, 573.16], ["M9", 8.0, 575.16], ["M9", 8.0, 577.16], ["M9", 51.2, 561.16], ["M9", 51.2, 563.16], ["M9", 51.2, 565.16], ["M9", 51.2, 567.16], ["M9", 51.2, 569.16], ["M9", 51.2, 571.16], ["M9", 51.2, 573.16], ["M9", 51.2, 575.16], ["M9", 51.2, 577.16],
  ["M9", 8.0, 606.52], ["M9", 8.0, 608.52], ["M9", 8.0, 610.52], ["M9", 8.0, 612.52], ["M9", 8.0, 614.52], ["M9", 8.0, 616.52], ["M9", 8.0, 618.52], ["M9", 8.0, 620.52], ["M9", 8.0, 622.52], ["M9", 51.2, 606.52], ["M9", 51.2, 608.52], ["M9", 51.2, 610.52], ["M9", 51.2, 612.52], ["M9", 51.2, 614.52], ["M9", 51.2, 616.52], ["M9", 51.2, 618.52], ["M9", 51.2, 620.52], ["M9", 51.2, 622.52],
  ["M9", 8.0, 651.88], ["M9", 8.0, 653.88], ["M9", 8.0, 655.88], ["M9", 8.0, 657.88], ["M9", 8.0, 659.88], ["M9", 8.0, 661.88], ["M9", 8.0, 663.88], ["M9", 8.0, 665.88], ["M9", 8.0, 667.88], ["M9", 51.2, 651.88], ["M9", 51.2, 653.88], ["M9", 51.2, 655.88], ["M9", 51.2, 657.88], ["M9", 51.2, 659.88], ["M9", 51.2, 661.88], ["M9", 51.2, 663.88], ["M9", 51.2, 665.88], ["M9", 51.2, 667.88],
  ["M9", 8.0, 697.24], ["M9", 8.0, 699.24], ["M9", 8.0, 701.24], ["M9", 8.0, 703.24], ["M9", 8.0, 705.24], ["M9", 8.0, 707.24], ["M9", 8.0, 709.24], ["M9", 8.0, 711.24], ["M9", 8.0, 713.24], ["M9", 51.2, 697.24], ["M9", 51.2, 699.24], ["M9", 51.2, 701.24], ["M9", 51.2, 703.24], ["M9", 51.2, 705.24], ["M9", 51.2, 707.24], ["M9", 51.2, 709.24], ["M9", 51.2, 711.24], ["M9", 51.2, 713.24],
  ["M9", 8.0, 727.0], ["M9", 8.0, 729.0], ["M9", 8.0, 731.0], ["M9", 8.0, 733.0], ["M9", 8.0, 735.0], ["M9", 8.0, 737.0], ["M9", 8.0, 739.0], ["M9", 8.0, 741.0], ["M9", 8.0, 743.0], ["M9", 51.2, 727.0], ["M9", 51.2, 729.0], ["M9", 51.2, 731.0], ["M9", 51.2, 733.0], ["M9", 51.2, 735.0], ["M9", 51.2, 737.0], ["M9", 51.2, 739.0], ["M9", 51.2, 741.0], ["M9", 51.2, 743.0]
]
sources.VSS = [
  ["M9", 5.4, 0.16], ["M9", 5.4, 2.16], ["M9", 5.4, 4.16], ["M9", 5.4, 6.16], ["M9", 5.4, 8.16], ["M9", 5.4, 10.16], ["M9", 48.6, 0.16], ["M9", 48.6, 2.16], ["M9", 48.6, 4.16], ["M9", 48.6, 6.16], ["M9", 48.6, 8.16], ["M9", 48.6, 10.16],
  ["M9", 5.4, 39.52], ["M9", 5.4, 41.52], ["M9", 5.4, 43.52], ["M9", 5.4, 45.52], ["M9", 5.4, 47.52], ["M9", 5.4, 49.52], ["M9", 5.4, 51.52], ["M9", 5.4, 53.52], ["M9", 5.4, 55.52], ["M9", 48.6, 39.52], ["M9", 48.6, 41.52], ["M9", 48.6, 43.52], ["M9", 48.6, 45.52], ["M9", 48.6, 47.52], ["M9", 48.6, 49.52], ["M9", 48.6, 51.52], ["M9", 48.6, 53.52], ["M9", 48.6, 55.52],
  ["M9", 5.4, 84.88], ["M9", 5.4, 86.88], ["M9", 5.4, 88.88], ["M9", 5.4, 90.88], ["M9", 5.4, 92.88], ["M9", 5.4, 94.88], ["M9", 5.4, 96.88], ["M9", 5.4, 98.88], ["M9", 5.4, 100.88], ["M9", 48.6, 84.88], ["M9", 48.6, 86.88], ["M9", 48.6, 88.88], ["M9", 48.6, 90.88], ["M9", 48.6, 92.88], ["M9", 48.6, 94.88], ["M9", 48.6, 96.88], ["M9", 48.6, 98.88], ["M9", 48.6, 100.88],
  ["M9", 5.4, 130.24], ["M9", 5.4, 132.24], ["M9", 5.4, 134.24], ["M9", 5.4, 136.24], ["M9", 5.4, 138.24], ["M9", 5.4, 140.24], ["M9", 5.4, 142.24], ["M9", 5.4, 144.24], ["M9", 5.4, 146.24], ["M9", 48.6, 130.24], ["M9", 48.6, 132.24], ["M9", 48.6, 134.24], ["M9", 48.6, 136.24], ["M9", 48.6, 138.24], ["M9", 48.6, 140.24], ["M9", 48.6, 142.24], ["M9", 48.6, 144.24], ["M9", 48.6, 146.24],
  ["M9", 5.4, 175.6], ["M9", 5.4, 177.6], ["M9", 5.4, 179.6], ["M9", 5.4, 181.6], ["M9", 5.4, 183.6], ["M9", 5.4, 185.6], ["M9", 5.4, 187.6], ["M9", 5.4, 189.6], ["M9", 5.4, 191.6], ["M9", 48.6, 175.6], ["M9", 48.6, 177.6], ["M9", 48.6, 179.6], ["M9", 48.6, 181.6], ["M9", 48.6, 183.6], ["M9", 48.6, 185.6], ["M9", 48.6, 187.6], ["M9", 48.6, 189.6], ["M9", 48.6, 191.6],
  ["M9", 5.4, 220.96], ["M9", 5.4, 222.96], ["M9", 5.4, 224.96], ["M9", 5.4, 226.96], ["M9", 5.4, 228.96], ["M9", 5.4, 230.96], ["M9", 5.4, 232.96], ["M9", 5.4, 234.96], ["M9", 5.4, 236.96], ["M9", 48.6, 220.96], ["M9", 48.6, 222.96], ["M9", 48.6, 224.96], ["M9", 48.6, 226.96], ["M9", 48.6, 228.96], ["M9", 48.6, 230.96], ["M9", 48.6, 232.96], ["M9", 48.6, 234.96], ["M9", 48.6, 236.96],
  ["M9", 5.4, 266.32], ["M9", 5.4, 268.32], ["M9", 5.4, 270.32], ["M9", 5.4, 272.32], ["M9", 5.4, 274.32], ["M9", 5.4, 276.32], ["M9", 5.4, 278.32], ["M9", 5.4, 280.32], ["M9", 5.4, 282.32], ["M9", 48.6, 266.32], ["M9", 48.6, 268.32], ["M9", 48.6, 270.32], ["M9", 48.6, 272.32], ["M9", 48.6, 274.32], ["M9", 48.6, 276.32], ["M9", 48.6, 278.32], ["M9", 48.6, 280.32], ["M9", 48.6, 282.32],
  ["M9", 5.4, 311.68], ["M9", 5.4, 313.68], ["M9", 5.4, 315.68], ["M9", 5.4, 317.68], ["M9", 5.4, 319.68], ["M9", 5.4, 321.68], ["M9", 5.4, 323.68], ["M9", 5.4, 325.68], ["M9", 5.4, 327.68], ["M9", 48.6, 311.68], ["M9", 48.6, 313.68], ["M9", 48.6, 315.68], ["M9", 48.6, 317.68], ["M9", 48.6, 319.68], ["M9", 48.6, 321.68], ["M9", 48.6, 323.68], ["M9", 48.6, 325.68], ["M9", 48.6, 327.68],
  ["M9", 5.4, 357.04], ["M9", 5.4, 359.04], ["M9", 5.4, 361.04], ["M9", 5.4, 363.04], ["M9", 5.4, 365.04], ["M9", 5.4, 367.04], ["M9", 5.4, 369.04], ["M9", 5.4, 371.04], ["M9", 5.4, 373.04], ["M9", 48.6, 357.04], ["M9", 48.6, 359.04], ["M9", 48.6, 361.04], ["M9", 48.6, 363.04], ["M9", 48.6, 365.04], ["M9", 48.6, 367.04], ["M9", 48.6, 369.04], ["M9", 48.6, 371.04], ["M9", 48.6, 373.04],
  ["M9", 5.4, 402.4], ["M9", 5.4, 404.4], ["M9", 5.4, 406.4], ["M9", 5.4, 408.4], ["M9", 5.4, 410.4], ["M9", 5.4, 412.4], ["M9", 5.4, 414.4], ["M9", 5.4, 416.4], ["M9", 5.4, 418.4], ["M9", 48.6, 402.4], ["M9", 48.6, 404.4], ["M9", 48.6, 406.4], ["M9", 48.6, 408.4], ["M9", 48.6, 410.4], ["M9", 48.6, 412.4], ["M9", 48.6, 414.4], ["M9", 48.6, 416.4], ["M9", 48.6, 418.4],
  ["M9", 5.4, 447.76], ["M9", 5.4, 449.76], ["M9", 5.4, 451.76], ["M9", 5.4, 453.76], ["M9", 5.4, 455.76], ["M9", 5.4, 457.76], ["M9", 5.4, 459.76], ["M9", 5.4, 461.76], ["M9", 5.4, 463.76], ["M9", 48.6, 447.76], ["M9", 48.6, 449.76], ["M9", 48.6, 451.76], ["M9", 48.6, 453.76], ["M9", 48.6, 455.76], ["M9", 48.6, 457.76], ["M9", 48.6, 459.76], ["M9", 48.6, 461.76], ["M9", 48.6, 463.76],
  ["M9", 5.4, 493.12], ["M9", 5.4, 495.12], ["M9", 5.4, 497.12], ["M9", 5.4, 499.12], ["M9", 5.4, 501.12], ["M9", 5.4, 503.12], ["M9", 5.4, 505.12], ["M9", 5.4, 507.12], ["M9", 5.4, 509.12], ["M9", 48.6, 493.12], ["M9", 48.6, 495.12], ["M9", 48.6, 497.12], ["M9", 48.6, 499.12], ["M9", 48.6, 501.12], ["M9", 48.6, 503.12], ["M9", 48.6, 505.12], ["M9", 48.6, 507.12], ["M9", 48.6, 509.12],
  ["M9", 5.4, 538.48], ["M9", 5.4, 540.48], ["M9", 5.4, 542.48], ["M9", 5.4, 544.48], ["M9", 5.4, 546.48], ["M9", 5.4, 548.48], ["M9", 5.4, 550.48], ["M9", 5.4, 552.48], ["M9", 5.4, 554.48], ["M9", 48.6, 538.48], ["M9", 48.6, 540.48], ["M9", 48.6, 542.48], ["M9", 48.6, 544.48], ["M9", 48.6, 546.48], ["M9", 48.6, 548.48], ["M9", 48.6, 550.48], ["M9", 48.6, 552.48], ["M9", 48.6, 554.48],
  ["M9", 5.4, 583.84], ["M9", 5.4, 585.84], ["M9", 5.4, 587.84], ["M9", 5.4, 589.84], ["M9", 5.4, 591.84], ["M9", 5.4, 593.84], ["M9", 5.4, 595.84], ["M9", 5.4, 597.84], ["M9", 5.4, 599.84], ["M9", 48.6, 583.84], ["M9", 48.6, 585.84], ["M9", 48.6, 587.84], ["M9", 48.6, 589.84], ["M9", 48.6, 591.84], ["M9", 48.6, 593.84], ["M9", 48.6, 595.84], ["M9", 48.6, 597.84], ["M9", 48.6, 599.84],
  ["M9", 5.4, 629.2], ["M9", 5.4, 631.2], ["M9", 5.4, 633.2], ["M9", 5.4, 635.2], ["M9", 5.4, 637.2], ["M9", 5.4, 639.2], ["M9", 5.4, 641.2], ["M9", 5.4, 643.2], ["M9", 5.4, 645.2], ["M9", 48.6, 629.2], ["M9", 48.6, 631.2], ["M9", 48.6, 633.2], ["M9", 48.6, 635.2], ["M9", 48.6, 637.2], ["M9", 48.6, 639.2], ["M9", 48.6, 641.2], ["M9", 48.6, 643.2], ["M9", 48.6, 645.2],
  ["M9", 5.4, 674.56], ["M9", 5.4, 676.56], ["M9", 5.4, 678.56], ["M9", 5.4, 680.56], ["M9", 5.4, 682.56], ["M9", 5.4, 684.56], ["M9", 5.4, 686.56], ["M9", 5.4, 688.56], ["M9", 5.4, 690.56], ["M9", 48.6, 674.56], ["M9", 48.6, 676.56], ["M9", 48.6, 678.56], ["M9", 48.6, 680.56], ["M9", 48.6, 682.56], ["M9", 48.6, 684.56], ["M9", 48.6, 686.56], ["M9", 48.6, 688.56], ["M9", 48.6, 690.56],
  ["M9", 5.4, 719.92], ["M9", 5.4, 721.92], ["M9", 5.4, 723.92], ["M9", 5.4, 725.92], ["M9", 5.4, 727.92], ["M9", 5.4, 729.92], ["M9", 5.4, 731.92], ["M9", 5.4, 733.92], ["M9", 5.4, 735.92], ["M9", 48.6, 719.92], ["M9", 48.6, 721.92], ["M9", 48.6, 723.92], ["M9", 48.6, 725.92], ["M9", 48.6, 727.92], ["M9", 48.6, 729.92], ["M9", 48.6, 731.92], ["M9", 48.6, 733.92], ["M9", 48.6, 735.92]
]
# end feed points

# the specification's port budgets held in shift mode too
[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["pl_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["casc_in_*", "casc_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports take the west edge's budgets in both modes, chain 65 those of the APB interface
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, enters only its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset, asynchronous at the pin, enters only its synchronizer on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_send.req*", "u_ctrl.u_receive.ack*"]
reason = "request of the CTRL handshake into the core domain and its acknowledge back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_reset_sync.stage[1]*", "u_ctrl.u_preload.loading*", "u_ctrl.u_receive.error_flags*"]
reason = "STATUS and ERROR levels of the core domain, read on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_receive.copy_enable*"]
reason = "the core's copy of CTRL.ENABLE, read on apb_pclk as STATUS.ENABLED through the register file's synchronizer, two RTL flip-flops of the control region"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_send.hold_*"]
reason = "holding register of the handshake, steady while its request is out and taken by the core only after the synchronized request toggles"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement"

# the registers are word aligned and their fields leave these data bits unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB registers sit on word addresses, and CTRL (bits 0, 1, 4, 5) and ERROR (bits 0 to 2) are the only written fields"
