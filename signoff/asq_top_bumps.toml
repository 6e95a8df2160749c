# bumps of the top, one a feed point list per rail, written by the top's floorplan stage
# (flow/top/pdn.tcl); the layout checks this copy against the floorplan's own
[power]
sources.VDD = [
    ["M9", 9.565, 24.985],
    ["M9", 9.565, 28.985],
    ["M9", 9.565, 32.985],
    ["M9", 12.565, 24.985],
    ["M9", 12.565, 28.985],
    ["M9", 12.565, 32.985],
    ["M9", 15.565, 24.985],
    ["M9", 15.565, 28.985],
    ["M9", 15.565, 32.985],
    ["M9", 18.565, 24.985],
    ["M9", 18.565, 28.985],
    ["M9", 18.565, 32.985],
    ["M9", 21.565, 24.985],
    ["M9", 21.565, 28.985],
    ["M9", 21.565, 32.985],
    ["M9", 9.565, 74.985],
    ["M9", 9.565, 78.985],
    ["M9", 9.565, 82.985],
    ["M9", 12.565, 74.985],
    ["M9", 12.565, 78.985],
    ["M9", 12.565, 82.985],
    ["M9", 15.565, 74.985],
    ["M9", 15.565, 78.985],
    ["M9", 15.565, 82.985],
    ["M9", 18.565, 74.985],
    ["M9", 18.565, 78.985],
    ["M9", 18.565, 82.985],
    ["M9", 21.565, 74.985],
    ["M9", 21.565, 78.985],
    ["M9", 21.565, 82.985],
    ["M9", 9.565, 124.985],
    ["M9", 9.565, 128.985],
    ["M9", 9.565, 132.985],
    ["M9", 12.565, 124.985],
    ["M9", 12.565, 128.985],
    ["M9", 12.565, 132.985],
    ["M9", 15.565, 124.985],
    ["M9", 15.565, 128.985],
    ["M9", 15.565, 132.985],
    ["M9", 18.565, 124.985],
    ["M9", 18.565, 128.985],
    ["M9", 18.565, 132.985],
    ["M9", 21.565, 124.985],
    ["M9", 21.565, 128.985],
    ["M9", 21.565, 132.985],
    ["M9", 9.565, 174.985],
    ["M9", 9.565, 178.985],
    ["M9", 9.565, 182.985],
    ["M9", 12.565, 174.985],
    ["M9", 12.565, 178.985],
    ["M9", 12.565, 182.985],
    ["M9", 15.565, 174.985],
    ["M9", 15.565, 178.985],
    ["M9", 15.565, 182.985],
    ["M9", 18.565, 174.985],
    ["M9", 18.565, 178.985],
    ["M9", 18.565, 182.985],
    ["M9", 21.565, 174.985],
    ["M9", 21.565, 178.985],
    ["M9", 21.565, 182.985],
    ["M9", 9.565, 224.985],
    ["M9", 9.565, 228.985],
    ["M9", 9.565, 232.985],
    ["M9", 12.565, 224.985],
    ["M9", 12.565, 228.985],
    ["M9", 12.565, 232.985],
    ["M9", 15.565, 224.985],
    ["M9", 15.565, 228.985],
    ["M9", 15.565, 232.985],
    ["M9", 18.565, 224.985],
    ["M9", 18.565, 228.985],
    ["M9", 18.565, 232.985],
    ["M9", 21.565, 224.985],
    ["M9", 21.565, 228.985],
    ["M9", 21.565, 232.985],
    ["M9", 9.565, 274.985],
    ["M9", 9.565, 278.985],
    ["M9", 9.565, 282.985],
    ["M9", 12.565, 274.985],
    ["M9", 12.565, 278.985],
    ["M9", 12.565, 282.985],
    ["M9", 15.565, 274.985],
    ["M9", 15.565, 278.985],
    ["M9", 15.565, 282.985],
    ["M9", 18.565, 274.985],
    ["M9", 18.565, 278.985],
    ["M9", 18.565, 282.985],
    ["M9", 21.565, 274.985],
    ["M9", 21.565, 278.985],
    ["M9", 21.565, 282.985],
    ["M9", 9.565, 324.985],
    ["M9", 9.565, 328.985],
    ["M9", 9.565, 332.985],
    ["M9", 12.565, 324.985],
    ["M9", 12.565, 328.985],
    ["M9", 12.565, 332.985],
    ["M9", 15.565, 324.985],
    ["M9", 15.565, 328.985],
    ["M9", 15.565, 332.985],
    ["M9", 18.565, 324.985],
    ["M9", 18.565, 328.985],
    ["M9", 18.565, 332.985],
    ["M9", 21.565, 324.985],
    ["M9", 21.565, 328.985],
    ["M9", 21.565, 332.985],
    ["M9", 9.565, 374.985],
    ["M9", 9.565, 378.985],
    ["M9", 9.565, 382.985],
    ["M9", 12.565, 374.985],
    ["M9", 12.565, 378.985],
    ["M9", 12.565, 382.985],
    ["M9", 15.565, 374.985],
    ["M9", 15.565, 378.985],
    ["M9", 15.565, 382.985],
    ["M9", 18.565, 374.985],
    ["M9", 18.565, 378.985],
    ["M9", 18.565, 382.985],
    ["M9", 21.565, 374.985],
    ["M9", 21.565, 378.985],
    ["M9", 21.565, 382.985],
    ["M9", 109.565, 24.985],
    ["M9", 109.565, 28.985],
    ["M9", 109.565, 32.985],
    ["M9", 112.565, 24.985],
    ["M9", 112.565, 28.985],
    ["M9", 112.565, 32.985],
    ["M9", 115.565, 24.985],
    ["M9", 115.565, 28.985],
    ["M9", 115.565, 32.985],
    ["M9", 118.565, 24.985],
    ["M9", 118.565, 28.985],
    ["M9", 118.565, 32.985],
    ["M9", 121.565, 24.985],
    ["M9", 121.565, 28.985],
    ["M9", 121.565, 32.985],
    ["M9", 109.565, 374.985],
    ["M9", 109.565, 378.985],
    ["M9", 109.565, 382.985],
    ["M9", 112.565, 374.985],
    ["M9", 112.565, 378.985],
    ["M9", 112.565, 382.985],
    ["M9", 115.565, 374.985],
    ["M9", 115.565, 378.985],
    ["M9", 115.565, 382.985],
    ["M9", 118.565, 374.985],
    ["M9", 118.565, 378.985],
    ["M9", 118.565, 382.985],
    ["M9", 121.565, 374.985],
    ["M9", 121.565, 378.985],
    ["M9", 121.565, 382.985],
    ["M9", 209.565, 24.985],
    ["M9", 209.565, 28.985],
    ["M9", 209.565, 32.985],
    ["M9", 212.565, 24.985],
    ["M9", 212.565, 28.985],
    ["M9", 212.565, 32.985],
    ["M9", 215.565, 24.985],
    ["M9", 215.565, 28.985],
    ["M9", 215.565, 32.985],
    ["M9", 218.565, 24.985],
    ["M9", 218.565, 28.985],
    ["M9", 218.565, 32.985],
    ["M9", 221.565, 24.985],
    ["M9", 221.565, 28.985],
    ["M9", 221.565, 32.985],
    ["M9", 209.565, 74.985],
    ["M9", 209.565, 78.985],
    ["M9", 209.565, 82.985],
    ["M9", 212.565, 74.985],
    ["M9", 212.565, 78.985],
    ["M9", 212.565, 82.985],
    ["M9", 215.565, 74.985],
    ["M9", 215.565, 78.985],
    ["M9", 215.565, 82.985],
    ["M9", 218.565, 74.985],
    ["M9", 218.565, 78.985],
    ["M9", 218.565, 82.985],
    ["M9", 221.565, 74.985],
    ["M9", 221.565, 78.985],
    ["M9", 221.565, 82.985],
    ["M9", 209.565, 124.985],
    ["M9", 209.565, 128.985],
    ["M9", 209.565, 132.985],
    ["M9", 212.565, 124.985],
    ["M9", 212.565, 128.985],
    ["M9", 212.565, 132.985],
    ["M9", 215.565, 124.985],
    ["M9", 215.565, 128.985],
    ["M9", 215.565, 132.985],
    ["M9", 218.565, 124.985],
    ["M9", 218.565, 128.985],
    ["M9", 218.565, 132.985],
    ["M9", 221.565, 124.985],
    ["M9", 221.565, 128.985],
    ["M9", 221.565, 132.985],
    ["M9", 209.565, 174.985],
    ["M9", 209.565, 178.985],
    ["M9", 209.565, 182.985],
    ["M9", 212.565, 174.985],
    ["M9", 212.565, 178.985],
    ["M9", 212.565, 182.985],
    ["M9", 215.565, 174.985],
    ["M9", 215.565, 178.985],
    ["M9", 215.565, 182.985],
    ["M9", 218.565, 174.985],
    ["M9", 218.565, 178.985],
    ["M9", 218.565, 182.985],
    ["M9", 221.565, 174.985],
    ["M9", 221.565, 178.985],
    ["M9", 221.565, 182.985],
    ["M9", 209.565, 224.985],
    ["M9", 209.565, 228.985],
    ["M9", 209.565, 232.985],
    ["M9", 212.565, 224.985],
    ["M9", 212.565, 228.985],
    ["M9", 212.565, 232.985],
    ["M9", 215.565, 224.985],
    ["M9", 215.565, 228.985],
    ["M9", 215.565, 232.985],
    ["M9", 218.565, 224.985],
    ["M9", 218.565, 228.985],
    ["M9", 218.565, 232.985],
    ["M9", 221.565, 224.985],
    ["M9", 221.565, 228.985],
    ["M9", 221.565, 232.985],
    ["M9", 209.565, 274.985],
    ["M9", 209.565, 278.985],
    ["M9", 209.565, 282.985],
    ["M9", 212.565, 274.985],
    ["M9", 212.565, 278.985],
    ["M9", 212.565, 282.985],
    ["M9", 215.565, 274.985],
    ["M9", 215.565, 278.985],
    ["M9", 215.565, 282.985],
    ["M9", 218.565, 274.985],
    ["M9", 218.565, 278.985],
    ["M9", 218.565, 282.985],
    ["M9", 221.565, 274.985],
    ["M9", 221.565, 278.985],
    ["M9", 221.565, 282.985],
    ["M9", 209.565, 324.985],
    ["M9", 209.565, 328.985],
    ["M9", 209.565, 332.985],
    ["M9", 212.565, 324.985],
    ["M9", 212.565, 328.985],
    ["M9", 212.565, 332.985],
    ["M9", 215.565, 324.985],
    ["M9", 215.565, 328.985],
    ["M9", 215.565, 332.985],
    ["M9", 218.565, 324.985],
    ["M9", 218.565, 328.985],
    ["M9", 218.565, 332.985],
    ["M9", 221.565, 324.985],
    ["M9", 221.565, 328.985],
    ["M9", 221.565, 332.985],
    ["M9", 209.565, 374.985],
    ["M9", 209.565, 378.985],
    ["M9", 209.565, 382.985],
    ["M9", 212.565, 374.985],
    ["M9", 212.565, 378.985],
    ["M9", 212.565, 382.985],
    ["M9", 215.565, 374.985],
    ["M9", 215.565, 378.985],
    ["M9", 215.565, 382.985],
    ["M9", 218.565, 374.985],
    ["M9", 218.565, 378.985],
    ["M9", 218.565, 382.985],
    ["M9", 221.565, 374.985],
    ["M9", 221.565, 378.985],
    ["M9", 221.565, 382.985],
    ["M9", 309.565, 24.985],
    ["M9", 309.565, 28.985],
    ["M9", 309.565, 32.985],
    ["M9", 312.565, 24.985],
    ["M9", 312.565, 28.985],
    ["M9", 312.565, 32.985],
    ["M9", 315.565, 24.985],
    ["M9", 315.565, 28.985],
    ["M9", 315.565, 32.985],
    ["M9", 318.565, 24.985],
    ["M9", 318.565, 28.985],
    ["M9", 318.565, 32.985],
    ["M9", 321.565, 24.985],
    ["M9", 321.565, 28.985],
    ["M9", 321.565, 32.985],
    ["M9", 309.565, 374.985],
    ["M9", 309.565, 378.985],
    ["M9", 309.565, 382.985],
    ["M9", 312.565, 374.985],
    ["M9", 312.565, 378.985],
    ["M9", 312.565, 382.985],
    ["M9", 315.565, 374.985],
    ["M9", 315.565, 378.985],
    ["M9", 315.565, 382.985],
    ["M9", 318.565, 374.985],
    ["M9", 318.565, 378.985],
    ["M9", 318.565, 382.985],
    ["M9", 321.565, 374.985],
    ["M9", 321.565, 378.985],
    ["M9", 321.565, 382.985],
]
sources.VDD_LANE = [
    ["M9", 109.565, 74.985],
    ["M9", 109.565, 78.985],
    ["M9", 109.565, 82.985],
    ["M9", 112.565, 74.985],
    ["M9", 112.565, 78.985],
    ["M9", 112.565, 82.985],
    ["M9", 115.565, 74.985],
    ["M9", 115.565, 78.985],
    ["M9", 115.565, 82.985],
    ["M9", 118.565, 74.985],
    ["M9", 118.565, 78.985],
    ["M9", 118.565, 82.985],
    ["M9", 121.565, 74.985],
    ["M9", 121.565, 78.985],
    ["M9", 121.565, 82.985],
    ["M9", 109.565, 124.985],
    ["M9", 109.565, 128.985],
    ["M9", 109.565, 132.985],
    ["M9", 112.565, 124.985],
    ["M9", 112.565, 128.985],
    ["M9", 112.565, 132.985],
    ["M9", 115.565, 124.985],
    ["M9", 115.565, 128.985],
    ["M9", 115.565, 132.985],
    ["M9", 118.565, 124.985],
    ["M9", 118.565, 128.985],
    ["M9", 118.565, 132.985],
    ["M9", 121.565, 124.985],
    ["M9", 121.565, 128.985],
    ["M9", 121.565, 132.985],
    ["M9", 109.565, 174.985],
    ["M9", 109.565, 178.985],
    ["M9", 109.565, 182.985],
    ["M9", 112.565, 174.985],
    ["M9", 112.565, 178.985],
    ["M9", 112.565, 182.985],
    ["M9", 115.565, 174.985],
    ["M9", 115.565, 178.985],
    ["M9", 115.565, 182.985],
    ["M9", 118.565, 174.985],
    ["M9", 118.565, 178.985],
    ["M9", 118.565, 182.985],
    ["M9", 121.565, 174.985],
    ["M9", 121.565, 178.985],
    ["M9", 121.565, 182.985],
    ["M9", 109.565, 224.985],
    ["M9", 109.565, 228.985],
    ["M9", 109.565, 232.985],
    ["M9", 112.565, 224.985],
    ["M9", 112.565, 228.985],
    ["M9", 112.565, 232.985],
    ["M9", 115.565, 224.985],
    ["M9", 115.565, 228.985],
    ["M9", 115.565, 232.985],
    ["M9", 118.565, 224.985],
    ["M9", 118.565, 228.985],
    ["M9", 118.565, 232.985],
    ["M9", 121.565, 224.985],
    ["M9", 121.565, 228.985],
    ["M9", 121.565, 232.985],
    ["M9", 109.565, 274.985],
    ["M9", 109.565, 278.985],
    ["M9", 109.565, 282.985],
    ["M9", 112.565, 274.985],
    ["M9", 112.565, 278.985],
    ["M9", 112.565, 282.985],
    ["M9", 115.565, 274.985],
    ["M9", 115.565, 278.985],
    ["M9", 115.565, 282.985],
    ["M9", 118.565, 274.985],
    ["M9", 118.565, 278.985],
    ["M9", 118.565, 282.985],
    ["M9", 121.565, 274.985],
    ["M9", 121.565, 278.985],
    ["M9", 121.565, 282.985],
    ["M9", 109.565, 324.985],
    ["M9", 109.565, 328.985],
    ["M9", 109.565, 332.985],
    ["M9", 112.565, 324.985],
    ["M9", 112.565, 328.985],
    ["M9", 112.565, 332.985],
    ["M9", 115.565, 324.985],
    ["M9", 115.565, 328.985],
    ["M9", 115.565, 332.985],
    ["M9", 118.565, 324.985],
    ["M9", 118.565, 328.985],
    ["M9", 118.565, 332.985],
    ["M9", 121.565, 324.985],
    ["M9", 121.565, 328.985],
    ["M9", 121.565, 332.985],
    ["M9", 309.565, 74.985],
    ["M9", 309.565, 78.985],
    ["M9", 309.565, 82.985],
    ["M9", 312.565, 74.985],
    ["M9", 312.565, 78.985],
    ["M9", 312.565, 82.985],
    ["M9", 315.565, 74.985],
    ["M9", 315.565, 78.985],
    ["M9", 315.565, 82.985],
    ["M9", 318.565, 74.985],
    ["M9", 318.565, 78.985],
    ["M9", 318.565, 82.985],
    ["M9", 321.565, 74.985],
    ["M9", 321.565, 78.985],
    ["M9", 321.565, 82.985],
    ["M9", 309.565, 124.985],
    ["M9", 309.565, 128.985],
    ["M9", 309.565, 132.985],
    ["M9", 312.565, 124.985],
    ["M9", 312.565, 128.985],
    ["M9", 312.565, 132.985],
    ["M9", 315.565, 124.985],
    ["M9", 315.565, 128.985],
    ["M9", 315.565, 132.985],
    ["M9", 318.565, 124.985],
    ["M9", 318.565, 128.985],
    ["M9", 318.565, 132.985],
    ["M9", 321.565, 124.985],
    ["M9", 321.565, 128.985],
    ["M9", 321.565, 132.985],
    ["M9", 309.565, 174.985],
    ["M9", 309.565, 178.985],
    ["M9", 309.565, 182.985],
    ["M9", 312.565, 174.985],
    ["M9", 312.565, 178.985],
    ["M9", 312.565, 182.985],
    ["M9", 315.565, 174.985],
    ["M9", 315.565, 178.985],
    ["M9", 315.565, 182.985],
    ["M9", 318.565, 174.985],
    ["M9", 318.565, 178.985],
    ["M9", 318.565, 182.985],
    ["M9", 321.565, 174.985],
    ["M9", 321.565, 178.985],
    ["M9", 321.565, 182.985],
    ["M9", 309.565, 224.985],
    ["M9", 309.565, 228.985],
    ["M9", 309.565, 232.985],
    ["M9", 312.565, 224.985],
    ["M9", 312.565, 228.985],
    ["M9", 312.565, 232.985],
    ["M9", 315.565, 224.985],
    ["M9", 315.565, 228.985],
    ["M9", 315.565, 232.985],
    ["M9", 318.565, 224.985],
    ["M9", 318.565, 228.985],
    ["M9", 318.565, 232.985],
    ["M9", 321.565, 224.985],
    ["M9", 321.565, 228.985],
    ["M9", 321.565, 232.985],
    ["M9", 309.565, 274.985],
    ["M9", 309.565, 278.985],
    ["M9", 309.565, 282.985],
    ["M9", 312.565, 274.985],
    ["M9", 312.565, 278.985],
    ["M9", 312.565, 282.985],
    ["M9", 315.565, 274.985],
    ["M9", 315.565, 278.985],
    ["M9", 315.565, 282.985],
    ["M9", 318.565, 274.985],
    ["M9", 318.565, 278.985],
    ["M9", 318.565, 282.985],
    ["M9", 321.565, 274.985],
    ["M9", 321.565, 278.985],
    ["M9", 321.565, 282.985],
    ["M9", 309.565, 324.985],
    ["M9", 309.565, 328.985],
    ["M9", 309.565, 332.985],
    ["M9", 312.565, 324.985],
    ["M9", 312.565, 328.985],
    ["M9", 312.565, 332.985],
    ["M9", 315.565, 324.985],
    ["M9", 315.565, 328.985],
    ["M9", 315.565, 332.985],
    ["M9", 318.565, 324.985],
    ["M9", 318.565, 328.985],
    ["M9", 318.565, 332.985],
    ["M9", 321.565, 324.985],
    ["M9", 321.565, 328.985],
    ["M9", 321.565, 332.985],
]
sources.VSS = [
    ["M9", 59.565, 24.985],
    ["M9", 59.565, 28.985],
    ["M9", 59.565, 32.985],
    ["M9", 62.565, 24.985],
    ["M9", 62.565, 28.985],
    ["M9", 62.565, 32.985],
    ["M9", 65.565, 24.985],
    ["M9", 65.565, 28.985],
    ["M9", 65.565, 32.985],
    ["M9", 68.565, 24.985],
    ["M9", 68.565, 28.985],
    ["M9", 68.565, 32.985],
    ["M9", 71.565, 24.985],
    ["M9", 71.565, 28.985],
    ["M9", 71.565, 32.985],
    ["M9", 59.565, 74.985],
    ["M9", 59.565, 78.985],
    ["M9", 59.565, 82.985],
    ["M9", 62.565, 74.985],
    ["M9", 62.565, 78.985],
    ["M9", 62.565, 82.985],
    ["M9", 65.565, 74.985],
    ["M9", 65.565, 78.985],
    ["M9", 65.565, 82.985],
    ["M9", 68.565, 74.985],
    ["M9", 68.565, 78.985],
    ["M9", 68.565, 82.985],
    ["M9", 71.565, 74.985],
    ["M9", 71.565, 78.985],
    ["M9", 71.565, 82.985],
    ["M9", 59.565, 124.985],
    ["M9", 59.565, 128.985],
    ["M9", 59.565, 132.985],
    ["M9", 62.565, 124.985],
    ["M9", 62.565, 128.985],
    ["M9", 62.565, 132.985],
    ["M9", 65.565, 124.985],
    ["M9", 65.565, 128.985],
    ["M9", 65.565, 132.985],
    ["M9", 68.565, 124.985],
    ["M9", 68.565, 128.985],
    ["M9", 68.565, 132.985],
    ["M9", 71.565, 124.985],
    ["M9", 71.565, 128.985],
    ["M9", 71.565, 132.985],
    ["M9", 59.565, 174.985],
    ["M9", 59.565, 178.985],
    ["M9", 59.565, 182.985],
    ["M9", 62.565, 174.985],
    ["M9", 62.565, 178.985],
    ["M9", 62.565, 182.985],
    ["M9", 65.565, 174.985],
    ["M9", 65.565, 178.985],
    ["M9", 65.565, 182.985],
    ["M9", 68.565, 174.985],
    ["M9", 68.565, 178.985],
    ["M9", 68.565, 182.985],
    ["M9", 71.565, 174.985],
    ["M9", 71.565, 178.985],
    ["M9", 71.565, 182.985],
    ["M9", 59.565, 224.985],
    ["M9", 59.565, 228.985],
    ["M9", 59.565, 232.985],
    ["M9", 62.565, 224.985],
    ["M9", 62.565, 228.985],
    ["M9", 62.565, 232.985],
    ["M9", 65.565, 224.985],
    ["M9", 65.565, 228.985],
    ["M9", 65.565, 232.985],
    ["M9", 68.565, 224.985],
    ["M9", 68.565, 228.985],
    ["M9", 68.565, 232.985],
    ["M9", 71.565, 224.985],
    ["M9", 71.565, 228.985],
    ["M9", 71.565, 232.985],
    ["M9", 59.565, 274.985],
    ["M9", 59.565, 278.985],
    ["M9", 59.565, 282.985],
    ["M9", 62.565, 274.985],
    ["M9", 62.565, 278.985],
    ["M9", 62.565, 282.985],
    ["M9", 65.565, 274.985],
    ["M9", 65.565, 278.985],
    ["M9", 65.565, 282.985],
    ["M9", 68.565, 274.985],
    ["M9", 68.565, 278.985],
    ["M9", 68.565, 282.985],
    ["M9", 71.565, 274.985],
    ["M9", 71.565, 278.985],
    ["M9", 71.565, 282.985],
    ["M9", 59.565, 324.985],
    ["M9", 59.565, 328.985],
    ["M9", 59.565, 332.985],
    ["M9", 62.565, 324.985],
    ["M9", 62.565, 328.985],
    ["M9", 62.565, 332.985],
    ["M9", 65.565, 324.985],
    ["M9", 65.565, 328.985],
    ["M9", 65.565, 332.985],
    ["M9", 68.565, 324.985],
    ["M9", 68.565, 328.985],
    ["M9", 68.565, 332.985],
    ["M9", 71.565, 324.985],
    ["M9", 71.565, 328.985],
    ["M9", 71.565, 332.985],
    ["M9", 59.565, 374.985],
    ["M9", 59.565, 378.985],
    ["M9", 59.565, 382.985],
    ["M9", 62.565, 374.985],
    ["M9", 62.565, 378.985],
    ["M9", 62.565, 382.985],
    ["M9", 65.565, 374.985],
    ["M9", 65.565, 378.985],
    ["M9", 65.565, 382.985],
    ["M9", 68.565, 374.985],
    ["M9", 68.565, 378.985],
    ["M9", 68.565, 382.985],
    ["M9", 71.565, 374.985],
    ["M9", 71.565, 378.985],
    ["M9", 71.565, 382.985],
    ["M9", 159.565, 24.985],
    ["M9", 159.565, 28.985],
    ["M9", 159.565, 32.985],
    ["M9", 162.565, 24.985],
    ["M9", 162.565, 28.985],
    ["M9", 162.565, 32.985],
    ["M9", 165.565, 24.985],
    ["M9", 165.565, 28.985],
    ["M9", 165.565, 32.985],
    ["M9", 168.565, 24.985],
    ["M9", 168.565, 28.985],
    ["M9", 168.565, 32.985],
    ["M9", 171.565, 24.985],
    ["M9", 171.565, 28.985],
    ["M9", 171.565, 32.985],
    ["M9", 159.565, 74.985],
    ["M9", 159.565, 78.985],
    ["M9", 159.565, 82.985],
    ["M9", 162.565, 74.985],
    ["M9", 162.565, 78.985],
    ["M9", 162.565, 82.985],
    ["M9", 165.565, 74.985],
    ["M9", 165.565, 78.985],
    ["M9", 165.565, 82.985],
    ["M9", 168.565, 74.985],
    ["M9", 168.565, 78.985],
    ["M9", 168.565, 82.985],
    ["M9", 171.565, 74.985],
    ["M9", 171.565, 78.985],
    ["M9", 171.565, 82.985],
    ["M9", 159.565, 124.985],
    ["M9", 159.565, 128.985],
    ["M9", 159.565, 132.985],
    ["M9", 162.565, 124.985],
    ["M9", 162.565, 128.985],
    ["M9", 162.565, 132.985],
    ["M9", 165.565, 124.985],
    ["M9", 165.565, 128.985],
    ["M9", 165.565, 132.985],
    ["M9", 168.565, 124.985],
    ["M9", 168.565, 128.985],
    ["M9", 168.565, 132.985],
    ["M9", 171.565, 124.985],
    ["M9", 171.565, 128.985],
    ["M9", 171.565, 132.985],
    ["M9", 159.565, 174.985],
    ["M9", 159.565, 178.985],
    ["M9", 159.565, 182.985],
    ["M9", 162.565, 174.985],
    ["M9", 162.565, 178.985],
    ["M9", 162.565, 182.985],
    ["M9", 165.565, 174.985],
    ["M9", 165.565, 178.985],
    ["M9", 165.565, 182.985],
    ["M9", 168.565, 174.985],
    ["M9", 168.565, 178.985],
    ["M9", 168.565, 182.985],
    ["M9", 171.565, 174.985],
    ["M9", 171.565, 178.985],
    ["M9", 171.565, 182.985],
    ["M9", 159.565, 224.985],
    ["M9", 159.565, 228.985],
    ["M9", 159.565, 232.985],
    ["M9", 162.565, 224.985],
    ["M9", 162.565, 228.985],
    ["M9", 162.565, 232.985],
    ["M9", 165.565, 224.985],
    ["M9", 165.565, 228.985],
    ["M9", 165.565, 232.985],
    ["M9", 168.565, 224.985],
    ["M9", 168.565, 228.985],
    ["M9", 168.565, 232.985],
    ["M9", 171.565, 224.985],
    ["M9", 171.565, 228.985],
    ["M9", 171.565, 232.985],
    ["M9", 159.565, 274.985],
    ["M9", 159.565, 278.985],
    ["M9", 159.565, 282.985],
    ["M9", 162.565, 274.985],
    ["M9", 162.565, 278.985],
    ["M9", 162.565, 282.985],
    ["M9", 165.565, 274.985],
    ["M9", 165.565, 278.985],
    ["M9", 165.565, 282.985],
    ["M9", 168.565, 274.985],
    ["M9", 168.565, 278.985],
    ["M9", 168.565, 282.985],
    ["M9", 171.565, 274.985],
    ["M9", 171.565, 278.985],
    ["M9", 171.565, 282.985],
    ["M9", 159.565, 324.985],
    ["M9", 159.565, 328.985],
    ["M9", 159.565, 332.985],
    ["M9", 162.565, 324.985],
    ["M9", 162.565, 328.985],
    ["M9", 162.565, 332.985],
    ["M9", 165.565, 324.985],
    ["M9", 165.565, 328.985],
    ["M9", 165.565, 332.985],
    ["M9", 168.565, 324.985],
    ["M9", 168.565, 328.985],
    ["M9", 168.565, 332.985],
    ["M9", 171.565, 324.985],
    ["M9", 171.565, 328.985],
    ["M9", 171.565, 332.985],
    ["M9", 159.565, 374.985],
    ["M9", 159.565, 378.985],
    ["M9", 159.565, 382.985],
    ["M9", 162.565, 374.985],
    ["M9", 162.565, 378.985],
    ["M9", 162.565, 382.985],
    ["M9", 165.565, 374.985],
    ["M9", 165.565, 378.985],
    ["M9", 165.565, 382.985],
    ["M9", 168.565, 374.985],
    ["M9", 168.565, 378.985],
    ["M9", 168.565, 382.985],
    ["M9", 171.565, 374.985],
    ["M9", 171.565, 378.985],
    ["M9", 171.565, 382.985],
    ["M9", 259.565, 24.985],
    ["M9", 259.565, 28.985],
    ["M9", 259.565, 32.985],
    ["M9", 262.565, 24.985],
    ["M9", 262.565, 28.985],
    ["M9", 262.565, 32.985],
    ["M9", 265.565, 24.985],
    ["M9", 265.565, 28.985],
    ["M9", 265.565, 32.985],
    ["M9", 268.565, 24.985],
    ["M9", 268.565, 28.985],
    ["M9", 268.565, 32.985],
    ["M9", 271.565, 24.985],
    ["M9", 271.565, 28.985],
    ["M9", 271.565, 32.985],
    ["M9", 259.565, 74.985],
    ["M9", 259.565, 78.985],
    ["M9", 259.565, 82.985],
    ["M9", 262.565, 74.985],
    ["M9", 262.565, 78.985],
    ["M9", 262.565, 82.985],
    ["M9", 265.565, 74.985],
    ["M9", 265.565, 78.985],
    ["M9", 265.565, 82.985],
    ["M9", 268.565, 74.985],
    ["M9", 268.565, 78.985],
    ["M9", 268.565, 82.985],
    ["M9", 271.565, 74.985],
    ["M9", 271.565, 78.985],
    ["M9", 271.565, 82.985],
    ["M9", 259.565, 124.985],
    ["M9", 259.565, 128.985],
    ["M9", 259.565, 132.985],
    ["M9", 262.565, 124.985],
    ["M9", 262.565, 128.985],
    ["M9", 262.565, 132.985],
    ["M9", 265.565, 124.985],
    ["M9", 265.565, 128.985],
    ["M9", 265.565, 132.985],
    ["M9", 268.565, 124.985],
    ["M9", 268.565, 128.985],
    ["M9", 268.565, 132.985],
    ["M9", 271.565, 124.985],
    ["M9", 271.565, 128.985],
    ["M9", 271.565, 132.985],
    ["M9", 259.565, 174.985],
    ["M9", 259.565, 178.985],
    ["M9", 259.565, 182.985],
    ["M9", 262.565, 174.985],
    ["M9", 262.565, 178.985],
    ["M9", 262.565, 182.985],
    ["M9", 265.565, 174.985],
    ["M9", 265.565, 178.985],
    ["M9", 265.565, 182.985],
    ["M9", 268.565, 174.985],
    ["M9", 268.565, 178.985],
    ["M9", 268.565, 182.985],
    ["M9", 271.565, 174.985],
    ["M9", 271.565, 178.985],
    ["M9", 271.565, 182.985],
    ["M9", 259.565, 224.985],
    ["M9", 259.565, 228.985],
    ["M9", 259.565, 232.985],
    ["M9", 262.565, 224.985],
    ["M9", 262.565, 228.985],
    ["M9", 262.565, 232.985],
    ["M9", 265.565, 224.985],
    ["M9", 265.565, 228.985],
    ["M9", 265.565, 232.985],
    ["M9", 268.565, 224.985],
    ["M9", 268.565, 228.985],
    ["M9", 268.565, 232.985],
    ["M9", 271.565, 224.985],
    ["M9", 271.565, 228.985],
    ["M9", 271.565, 232.985],
    ["M9", 259.565, 274.985],
    ["M9", 259.565, 278.985],
    ["M9", 259.565, 282.985],
    ["M9", 262.565, 274.985],
    ["M9", 262.565, 278.985],
    ["M9", 262.565, 282.985],
    ["M9", 265.565, 274.985],
    ["M9", 265.565, 278.985],
    ["M9", 265.565, 282.985],
    ["M9", 268.565, 274.985],
    ["M9", 268.565, 278.985],
    ["M9", 268.565, 282.985],
    ["M9", 271.565, 274.985],
    ["M9", 271.565, 278.985],
    ["M9", 271.565, 282.985],
    ["M9", 259.565, 324.985],
    ["M9", 259.565, 328.985],
    ["M9", 259.565, 332.985],
    ["M9", 262.565, 324.985],
    ["M9", 262.565, 328.985],
    ["M9", 262.565, 332.985],
    ["M9", 265.565, 324.985],
    ["M9", 265.565, 328.985],
    ["M9", 265.565, 332.985],
    ["M9", 268.565, 324.985],
    ["M9", 268.565, 328.985],
    ["M9", 268.565, 332.985],
    ["M9", 271.565, 324.985],
    ["M9", 271.565, 328.985],
    ["M9", 271.565, 332.985],
    ["M9", 259.565, 374.985],
    ["M9", 259.565, 378.985],
    ["M9", 259.565, 382.985],
    ["M9", 262.565, 374.985],
    ["M9", 262.565, 378.985],
    ["M9", 262.565, 382.985],
    ["M9", 265.565, 374.985],
    ["M9", 265.565, 378.985],
    ["M9", 265.565, 382.985],
    ["M9", 268.565, 374.985],
    ["M9", 268.565, 378.985],
    ["M9", 268.565, 382.985],
    ["M9", 271.565, 374.985],
    ["M9", 271.565, 378.985],
    ["M9", 271.565, 382.985],
    ["M9", 359.565, 24.985],
    ["M9", 359.565, 28.985],
    ["M9", 359.565, 32.985],
    ["M9", 362.565, 24.985],
    ["M9", 362.565, 28.985],
    ["M9", 362.565, 32.985],
    ["M9", 365.565, 24.985],
    ["M9", 365.565, 28.985],
    ["M9", 365.565, 32.985],
    ["M9", 368.565, 24.985],
    ["M9", 368.565, 28.985],
    ["M9", 368.565, 32.985],
    ["M9", 371.565, 24.985],
    ["M9", 371.565, 28.985],
    ["M9", 371.565, 32.985],
    ["M9", 359.565, 74.985],
    ["M9", 359.565, 78.985],
    ["M9", 359.565, 82.985],
    ["M9", 362.565, 74.985],
    ["M9", 362.565, 78.985],
    ["M9", 362.565, 82.985],
    ["M9", 365.565, 74.985],
    ["M9", 365.565, 78.985],
    ["M9", 365.565, 82.985],
    ["M9", 368.565, 74.985],
    ["M9", 368.565, 78.985],
    ["M9", 368.565, 82.985],
    ["M9", 371.565, 74.985],
    ["M9", 371.565, 78.985],
    ["M9", 371.565, 82.985],
    ["M9", 359.565, 124.985],
    ["M9", 359.565, 128.985],
    ["M9", 359.565, 132.985],
    ["M9", 362.565, 124.985],
    ["M9", 362.565, 128.985],
    ["M9", 362.565, 132.985],
    ["M9", 365.565, 124.985],
    ["M9", 365.565, 128.985],
    ["M9", 365.565, 132.985],
    ["M9", 368.565, 124.985],
    ["M9", 368.565, 128.985],
    ["M9", 368.565, 132.985],
    ["M9", 371.565, 124.985],
    ["M9", 371.565, 128.985],
    ["M9", 371.565, 132.985],
    ["M9", 359.565, 174.985],
    ["M9", 359.565, 178.985],
    ["M9", 359.565, 182.985],
    ["M9", 362.565, 174.985],
    ["M9", 362.565, 178.985],
    ["M9", 362.565, 182.985],
    ["M9", 365.565, 174.985],
    ["M9", 365.565, 178.985],
    ["M9", 365.565, 182.985],
    ["M9", 368.565, 174.985],
    ["M9", 368.565, 178.985],
    ["M9", 368.565, 182.985],
    ["M9", 371.565, 174.985],
    ["M9", 371.565, 178.985],
    ["M9", 371.565, 182.985],
    ["M9", 359.565, 224.985],
    ["M9", 359.565, 228.985],
    ["M9", 359.565, 232.985],
    ["M9", 362.565, 224.985],
    ["M9", 362.565, 228.985],
    ["M9", 362.565, 232.985],
    ["M9", 365.565, 224.985],
    ["M9", 365.565, 228.985],
    ["M9", 365.565, 232.985],
    ["M9", 368.565, 224.985],
    ["M9", 368.565, 228.985],
    ["M9", 368.565, 232.985],
    ["M9", 371.565, 224.985],
    ["M9", 371.565, 228.985],
    ["M9", 371.565, 232.985],
    ["M9", 359.565, 274.985],
    ["M9", 359.565, 278.985],
    ["M9", 359.565, 282.985],
    ["M9", 362.565, 274.985],
    ["M9", 362.565, 278.985],
    ["M9", 362.565, 282.985],
    ["M9", 365.565, 274.985],
    ["M9", 365.565, 278.985],
    ["M9", 365.565, 282.985],
    ["M9", 368.565, 274.985],
    ["M9", 368.565, 278.985],
    ["M9", 368.565, 282.985],
    ["M9", 371.565, 274.985],
    ["M9", 371.565, 278.985],
    ["M9", 371.565, 282.985],
    ["M9", 359.565, 324.985],
    ["M9", 359.565, 328.985],
    ["M9", 359.565, 332.985],
    ["M9", 362.565, 324.985],
    ["M9", 362.565, 328.985],
    ["M9", 362.565, 332.985],
    ["M9", 365.565, 324.985],
    ["M9", 365.565, 328.985],
    ["M9", 365.565, 332.985],
    ["M9", 368.565, 324.985],
    ["M9", 368.565, 328.985],
    ["M9", 368.565, 332.985],
    ["M9", 371.565, 324.985],
    ["M9", 371.565, 328.985],
    ["M9", 371.565, 332.985],
    ["M9", 359.565, 374.985],
    ["M9", 359.565, 378.985],
    ["M9", 359.565, 382.985],
    ["M9", 362.565, 374.985],
    ["M9", 362.565, 378.985],
    ["M9", 362.565, 382.985],
    ["M9", 365.565, 374.985],
    ["M9", 365.565, 378.985],
    ["M9", 365.565, 382.985],
    ["M9", 368.565, 374.985],
    ["M9", 368.565, 378.985],
    ["M9", 368.565, 382.985],
    ["M9", 371.565, 374.985],
    ["M9", 371.565, 378.985],
    ["M9", 371.565, 382.985],
]
