# bumps of the top, one a feed point list per rail, written by the top's floorplan stage
# (flow/top/pdn.tcl); the layout checks this copy against the floorplan's own
[power]
sources.VDD = [
    ["M9", 15.565, 49.985],
    ["M9", 15.565, 53.985],
    ["M9", 15.565, 57.985],
    ["M9", 15.565, 99.985],
    ["M9", 15.565, 103.985],
    ["M9", 15.565, 107.985],
    ["M9", 15.565, 149.985],
    ["M9", 15.565, 153.985],
    ["M9", 15.565, 157.985],
    ["M9", 15.565, 199.985],
    ["M9", 15.565, 203.985],
    ["M9", 15.565, 207.985],
    ["M9", 15.565, 249.985],
    ["M9", 15.565, 253.985],
    ["M9", 15.565, 257.985],
    ["M9", 15.565, 299.985],
    ["M9", 15.565, 303.985],
    ["M9", 15.565, 307.985],
    ["M9", 15.565, 349.985],
    ["M9", 15.565, 353.985],
    ["M9", 15.565, 357.985],
    ["M9", 65.565, 49.985],
    ["M9", 65.565, 53.985],
    ["M9", 65.565, 57.985],
    ["M9", 65.565, 99.985],
    ["M9", 65.565, 103.985],
    ["M9", 65.565, 107.985],
    ["M9", 65.565, 149.985],
    ["M9", 65.565, 153.985],
    ["M9", 65.565, 157.985],
    ["M9", 65.565, 199.985],
    ["M9", 65.565, 203.985],
    ["M9", 65.565, 207.985],
    ["M9", 65.565, 249.985],
    ["M9", 65.565, 253.985],
    ["M9", 65.565, 257.985],
    ["M9", 65.565, 299.985],
    ["M9", 65.565, 303.985],
    ["M9", 65.565, 307.985],
    ["M9", 65.565, 349.985],
    ["M9", 65.565, 353.985],
    ["M9", 65.565, 357.985],
    ["M9", 115.565, 49.985],
    ["M9", 115.565, 53.985],
    ["M9", 115.565, 57.985],
    ["M9", 115.565, 199.985],
    ["M9", 115.565, 203.985],
    ["M9", 115.565, 207.985],
    ["M9", 115.565, 349.985],
    ["M9", 115.565, 353.985],
    ["M9", 115.565, 357.985],
    ["M9", 165.565, 49.985],
    ["M9", 165.565, 53.985],
    ["M9", 165.565, 57.985],
    ["M9", 165.565, 349.985],
    ["M9", 165.565, 353.985],
    ["M9", 165.565, 357.985],
    ["M9", 215.565, 49.985],
    ["M9", 215.565, 53.985],
    ["M9", 215.565, 57.985],
    ["M9", 215.565, 99.985],
    ["M9", 215.565, 103.985],
    ["M9", 215.565, 107.985],
    ["M9", 215.565, 149.985],
    ["M9", 215.565, 153.985],
    ["M9", 215.565, 157.985],
    ["M9", 215.565, 199.985],
    ["M9", 215.565, 203.985],
    ["M9", 215.565, 207.985],
    ["M9", 215.565, 249.985],
    ["M9", 215.565, 253.985],
    ["M9", 215.565, 257.985],
    ["M9", 215.565, 299.985],
    ["M9", 215.565, 303.985],
    ["M9", 215.565, 307.985],
    ["M9", 215.565, 349.985],
    ["M9", 215.565, 353.985],
    ["M9", 215.565, 357.985],
    ["M9", 265.565, 49.985],
    ["M9", 265.565, 53.985],
    ["M9", 265.565, 57.985],
    ["M9", 265.565, 349.985],
    ["M9", 265.565, 353.985],
    ["M9", 265.565, 357.985],
    ["M9", 315.565, 49.985],
    ["M9", 315.565, 53.985],
    ["M9", 315.565, 57.985],
    ["M9", 315.565, 199.985],
    ["M9", 315.565, 203.985],
    ["M9", 315.565, 207.985],
    ["M9", 315.565, 349.985],
    ["M9", 315.565, 353.985],
    ["M9", 315.565, 357.985],
    ["M9", 365.565, 49.985],
    ["M9", 365.565, 53.985],
    ["M9", 365.565, 57.985],
    ["M9", 365.565, 99.985],
    ["M9", 365.565, 103.985],
    ["M9", 365.565, 107.985],
    ["M9", 365.565, 149.985],
    ["M9", 365.565, 153.985],
    ["M9", 365.565, 157.985],
    ["M9", 365.565, 199.985],
    ["M9", 365.565, 203.985],
    ["M9", 365.565, 207.985],
    ["M9", 365.565, 249.985],
    ["M9", 365.565, 253.985],
    ["M9", 365.565, 257.985],
    ["M9", 365.565, 299.985],
    ["M9", 365.565, 303.985],
    ["M9", 365.565, 307.985],
    ["M9", 365.565, 349.985],
    ["M9", 365.565, 353.985],
    ["M9", 365.565, 357.985],
]
sources.VDD_LANE = [
    ["M9", 115.565, 99.985],
    ["M9", 115.565, 103.985],
    ["M9", 115.565, 107.985],
    ["M9", 115.565, 149.985],
    ["M9", 115.565, 153.985],
    ["M9", 115.565, 157.985],
    ["M9", 115.565, 249.985],
    ["M9", 115.565, 253.985],
    ["M9", 115.565, 257.985],
    ["M9", 115.565, 299.985],
    ["M9", 115.565, 303.985],
    ["M9", 115.565, 307.985],
    ["M9", 165.565, 99.985],
    ["M9", 165.565, 103.985],
    ["M9", 165.565, 107.985],
    ["M9", 165.565, 149.985],
    ["M9", 165.565, 153.985],
    ["M9", 165.565, 157.985],
    ["M9", 165.565, 199.985],
    ["M9", 165.565, 203.985],
    ["M9", 165.565, 207.985],
    ["M9", 165.565, 249.985],
    ["M9", 165.565, 253.985],
    ["M9", 165.565, 257.985],
    ["M9", 165.565, 299.985],
    ["M9", 165.565, 303.985],
    ["M9", 165.565, 307.985],
    ["M9", 265.565, 99.985],
    ["M9", 265.565, 103.985],
    ["M9", 265.565, 107.985],
    ["M9", 265.565, 149.985],
    ["M9", 265.565, 153.985],
    ["M9", 265.565, 157.985],
    ["M9", 265.565, 199.985],
    ["M9", 265.565, 203.985],
    ["M9", 265.565, 207.985],
    ["M9", 265.565, 249.985],
    ["M9", 265.565, 253.985],
    ["M9", 265.565, 257.985],
    ["M9", 265.565, 299.985],
    ["M9", 265.565, 303.985],
    ["M9", 265.565, 307.985],
    ["M9", 315.565, 99.985],
    ["M9", 315.565, 103.985],
    ["M9", 315.565, 107.985],
    ["M9", 315.565, 149.985],
    ["M9", 315.565, 153.985],
    ["M9", 315.565, 157.985],
    ["M9", 315.565, 249.985],
    ["M9", 315.565, 253.985],
    ["M9", 315.565, 257.985],
    ["M9", 315.565, 299.985],
    ["M9", 315.565, 303.985],
    ["M9", 315.565, 307.985],
]
sources.VSS = [
    ["M9", 40.565, 24.985],
    ["M9", 40.565, 28.985],
    ["M9", 40.565, 32.985],
    ["M9", 40.565, 74.985],
    ["M9", 40.565, 78.985],
    ["M9", 40.565, 82.985],
    ["M9", 40.565, 124.985],
    ["M9", 40.565, 128.985],
    ["M9", 40.565, 132.985],
    ["M9", 40.565, 174.985],
    ["M9", 40.565, 178.985],
    ["M9", 40.565, 182.985],
    ["M9", 40.565, 224.985],
    ["M9", 40.565, 228.985],
    ["M9", 40.565, 232.985],
    ["M9", 40.565, 274.985],
    ["M9", 40.565, 278.985],
    ["M9", 40.565, 282.985],
    ["M9", 40.565, 324.985],
    ["M9", 40.565, 328.985],
    ["M9", 40.565, 332.985],
    ["M9", 40.565, 374.985],
    ["M9", 40.565, 378.985],
    ["M9", 40.565, 382.985],
    ["M9", 90.565, 24.985],
    ["M9", 90.565, 28.985],
    ["M9", 90.565, 32.985],
    ["M9", 90.565, 74.985],
    ["M9", 90.565, 78.985],
    ["M9", 90.565, 82.985],
    ["M9", 90.565, 124.985],
    ["M9", 90.565, 128.985],
    ["M9", 90.565, 132.985],
    ["M9", 90.565, 174.985],
    ["M9", 90.565, 178.985],
    ["M9", 90.565, 182.985],
    ["M9", 90.565, 224.985],
    ["M9", 90.565, 228.985],
    ["M9", 90.565, 232.985],
    ["M9", 90.565, 274.985],
    ["M9", 90.565, 278.985],
    ["M9", 90.565, 282.985],
    ["M9", 90.565, 324.985],
    ["M9", 90.565, 328.985],
    ["M9", 90.565, 332.985],
    ["M9", 90.565, 374.985],
    ["M9", 90.565, 378.985],
    ["M9", 90.565, 382.985],
    ["M9", 140.565, 24.985],
    ["M9", 140.565, 28.985],
    ["M9", 140.565, 32.985],
    ["M9", 140.565, 74.985],
    ["M9", 140.565, 78.985],
    ["M9", 140.565, 82.985],
    ["M9", 140.565, 124.985],
    ["M9", 140.565, 128.985],
    ["M9", 140.565, 132.985],
    ["M9", 140.565, 174.985],
    ["M9", 140.565, 178.985],
    ["M9", 140.565, 182.985],
    ["M9", 140.565, 224.985],
    ["M9", 140.565, 228.985],
    ["M9", 140.565, 232.985],
    ["M9", 140.565, 274.985],
    ["M9", 140.565, 278.985],
    ["M9", 140.565, 282.985],
    ["M9", 140.565, 324.985],
    ["M9", 140.565, 328.985],
    ["M9", 140.565, 332.985],
    ["M9", 140.565, 374.985],
    ["M9", 140.565, 378.985],
    ["M9", 140.565, 382.985],
    ["M9", 190.565, 24.985],
    ["M9", 190.565, 28.985],
    ["M9", 190.565, 32.985],
    ["M9", 190.565, 74.985],
    ["M9", 190.565, 78.985],
    ["M9", 190.565, 82.985],
    ["M9", 190.565, 124.985],
    ["M9", 190.565, 128.985],
    ["M9", 190.565, 132.985],
    ["M9", 190.565, 174.985],
    ["M9", 190.565, 178.985],
    ["M9", 190.565, 182.985],
    ["M9", 190.565, 224.985],
    ["M9", 190.565, 228.985],
    ["M9", 190.565, 232.985],
    ["M9", 190.565, 274.985],
    ["M9", 190.565, 278.985],
    ["M9", 190.565, 282.985],
    ["M9", 190.565, 324.985],
    ["M9", 190.565, 328.985],
    ["M9", 190.565, 332.985],
    ["M9", 190.565, 374.985],
    ["M9", 190.565, 378.985],
    ["M9", 190.565, 382.985],
    ["M9", 240.565, 24.985],
    ["M9", 240.565, 28.985],
    ["M9", 240.565, 32.985],
    ["M9", 240.565, 74.985],
    ["M9", 240.565, 78.985],
    ["M9", 240.565, 82.985],
    ["M9", 240.565, 124.985],
    ["M9", 240.565, 128.985],
    ["M9", 240.565, 132.985],
    ["M9", 240.565, 174.985],
    ["M9", 240.565, 178.985],
    ["M9", 240.565, 182.985],
    ["M9", 240.565, 224.985],
    ["M9", 240.565, 228.985],
    ["M9", 240.565, 232.985],
    ["M9", 240.565, 274.985],
    ["M9", 240.565, 278.985],
    ["M9", 240.565, 282.985],
    ["M9", 240.565, 324.985],
    ["M9", 240.565, 328.985],
    ["M9", 240.565, 332.985],
    ["M9", 240.565, 374.985],
    ["M9", 240.565, 378.985],
    ["M9", 240.565, 382.985],
    ["M9", 290.565, 24.985],
    ["M9", 290.565, 28.985],
    ["M9", 290.565, 32.985],
    ["M9", 290.565, 74.985],
    ["M9", 290.565, 78.985],
    ["M9", 290.565, 82.985],
    ["M9", 290.565, 124.985],
    ["M9", 290.565, 128.985],
    ["M9", 290.565, 132.985],
    ["M9", 290.565, 174.985],
    ["M9", 290.565, 178.985],
    ["M9", 290.565, 182.985],
    ["M9", 290.565, 224.985],
    ["M9", 290.565, 228.985],
    ["M9", 290.565, 232.985],
    ["M9", 290.565, 274.985],
    ["M9", 290.565, 278.985],
    ["M9", 290.565, 282.985],
    ["M9", 290.565, 324.985],
    ["M9", 290.565, 328.985],
    ["M9", 290.565, 332.985],
    ["M9", 290.565, 374.985],
    ["M9", 290.565, 378.985],
    ["M9", 290.565, 382.985],
    ["M9", 340.565, 24.985],
    ["M9", 340.565, 28.985],
    ["M9", 340.565, 32.985],
    ["M9", 340.565, 74.985],
    ["M9", 340.565, 78.985],
    ["M9", 340.565, 82.985],
    ["M9", 340.565, 124.985],
    ["M9", 340.565, 128.985],
    ["M9", 340.565, 132.985],
    ["M9", 340.565, 174.985],
    ["M9", 340.565, 178.985],
    ["M9", 340.565, 182.985],
    ["M9", 340.565, 224.985],
    ["M9", 340.565, 228.985],
    ["M9", 340.565, 232.985],
    ["M9", 340.565, 274.985],
    ["M9", 340.565, 278.985],
    ["M9", 340.565, 282.985],
    ["M9", 340.565, 324.985],
    ["M9", 340.565, 328.985],
    ["M9", 340.565, 332.985],
    ["M9", 340.565, 374.985],
    ["M9", 340.565, 378.985],
    ["M9", 340.565, 382.985],
    ["M9", 390.565, 24.985],
    ["M9", 390.565, 28.985],
    ["M9", 390.565, 32.985],
    ["M9", 390.565, 74.985],
    ["M9", 390.565, 78.985],
    ["M9", 390.565, 82.985],
    ["M9", 390.565, 124.985],
    ["M9", 390.565, 128.985],
    ["M9", 390.565, 132.985],
    ["M9", 390.565, 174.985],
    ["M9", 390.565, 178.985],
    ["M9", 390.565, 182.985],
    ["M9", 390.565, 224.985],
    ["M9", 390.565, 228.985],
    ["M9", 390.565, 232.985],
    ["M9", 390.565, 274.985],
    ["M9", 390.565, 278.985],
    ["M9", 390.565, 282.985],
    ["M9", 390.565, 324.985],
    ["M9", 390.565, 328.985],
    ["M9", 390.565, 332.985],
    ["M9", 390.565, 374.985],
    ["M9", 390.565, 378.985],
    ["M9", 390.565, 382.985],
]
