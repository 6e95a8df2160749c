# bumps of the top, one a feed point list per rail, written by the top's floorplan stage
# (flow/top/pdn.tcl); the layout checks this copy against the floorplan's own
[power]
sources.VDD = [
    ["M9", 12.565, 49.985],
    ["M9", 12.565, 53.985],
    ["M9", 12.565, 57.985],
    ["M9", 15.565, 49.985],
    ["M9", 15.565, 53.985],
    ["M9", 15.565, 57.985],
    ["M9", 18.565, 49.985],
    ["M9", 18.565, 53.985],
    ["M9", 18.565, 57.985],
    ["M9", 12.565, 99.985],
    ["M9", 12.565, 103.985],
    ["M9", 12.565, 107.985],
    ["M9", 15.565, 99.985],
    ["M9", 15.565, 103.985],
    ["M9", 15.565, 107.985],
    ["M9", 18.565, 99.985],
    ["M9", 18.565, 103.985],
    ["M9", 18.565, 107.985],
    ["M9", 12.565, 149.985],
    ["M9", 12.565, 153.985],
    ["M9", 12.565, 157.985],
    ["M9", 15.565, 149.985],
    ["M9", 15.565, 153.985],
    ["M9", 15.565, 157.985],
    ["M9", 18.565, 149.985],
    ["M9", 18.565, 153.985],
    ["M9", 18.565, 157.985],
    ["M9", 12.565, 199.985],
    ["M9", 12.565, 203.985],
    ["M9", 12.565, 207.985],
    ["M9", 15.565, 199.985],
    ["M9", 15.565, 203.985],
    ["M9", 15.565, 207.985],
    ["M9", 18.565, 199.985],
    ["M9", 18.565, 203.985],
    ["M9", 18.565, 207.985],
    ["M9", 12.565, 249.985],
    ["M9", 12.565, 253.985],
    ["M9", 12.565, 257.985],
    ["M9", 15.565, 249.985],
    ["M9", 15.565, 253.985],
    ["M9", 15.565, 257.985],
    ["M9", 18.565, 249.985],
    ["M9", 18.565, 253.985],
    ["M9", 18.565, 257.985],
    ["M9", 12.565, 299.985],
    ["M9", 12.565, 303.985],
    ["M9", 12.565, 307.985],
    ["M9", 15.565, 299.985],
    ["M9", 15.565, 303.985],
    ["M9", 15.565, 307.985],
    ["M9", 18.565, 299.985],
    ["M9", 18.565, 303.985],
    ["M9", 18.565, 307.985],
    ["M9", 12.565, 349.985],
    ["M9", 12.565, 353.985],
    ["M9", 12.565, 357.985],
    ["M9", 15.565, 349.985],
    ["M9", 15.565, 353.985],
    ["M9", 15.565, 357.985],
    ["M9", 18.565, 349.985],
    ["M9", 18.565, 353.985],
    ["M9", 18.565, 357.985],
    ["M9", 12.565, 399.985],
    ["M9", 12.565, 403.985],
    ["M9", 12.565, 407.985],
    ["M9", 15.565, 399.985],
    ["M9", 15.565, 403.985],
    ["M9", 15.565, 407.985],
    ["M9", 18.565, 399.985],
    ["M9", 18.565, 403.985],
    ["M9", 18.565, 407.985],
    ["M9", 62.565, 49.985],
    ["M9", 62.565, 53.985],
    ["M9", 62.565, 57.985],
    ["M9", 65.565, 49.985],
    ["M9", 65.565, 53.985],
    ["M9", 65.565, 57.985],
    ["M9", 68.565, 49.985],
    ["M9", 68.565, 53.985],
    ["M9", 68.565, 57.985],
    ["M9", 62.565, 99.985],
    ["M9", 62.565, 103.985],
    ["M9", 62.565, 107.985],
    ["M9", 65.565, 99.985],
    ["M9", 65.565, 103.985],
    ["M9", 65.565, 107.985],
    ["M9", 68.565, 99.985],
    ["M9", 68.565, 103.985],
    ["M9", 68.565, 107.985],
    ["M9", 62.565, 149.985],
    ["M9", 62.565, 153.985],
    ["M9", 62.565, 157.985],
    ["M9", 65.565, 149.985],
    ["M9", 65.565, 153.985],
    ["M9", 65.565, 157.985],
    ["M9", 68.565, 149.985],
    ["M9", 68.565, 153.985],
    ["M9", 68.565, 157.985],
    ["M9", 62.565, 199.985],
    ["M9", 62.565, 203.985],
    ["M9", 62.565, 207.985],
    ["M9", 65.565, 199.985],
    ["M9", 65.565, 203.985],
    ["M9", 65.565, 207.985],
    ["M9", 68.565, 199.985],
    ["M9", 68.565, 203.985],
    ["M9", 68.565, 207.985],
    ["M9", 62.565, 249.985],
    ["M9", 62.565, 253.985],
    ["M9", 62.565, 257.985],
    ["M9", 65.565, 249.985],
    ["M9", 65.565, 253.985],
    ["M9", 65.565, 257.985],
    ["M9", 68.565, 249.985],
    ["M9", 68.565, 253.985],
    ["M9", 68.565, 257.985],
    ["M9", 62.565, 299.985],
    ["M9", 62.565, 303.985],
    ["M9", 62.565, 307.985],
    ["M9", 65.565, 299.985],
    ["M9", 65.565, 303.985],
    ["M9", 65.565, 307.985],
    ["M9", 68.565, 299.985],
    ["M9", 68.565, 303.985],
    ["M9", 68.565, 307.985],
    ["M9", 62.565, 349.985],
    ["M9", 62.565, 353.985],
    ["M9", 62.565, 357.985],
    ["M9", 65.565, 349.985],
    ["M9", 65.565, 353.985],
    ["M9", 65.565, 357.985],
    ["M9", 68.565, 349.985],
    ["M9", 68.565, 353.985],
    ["M9", 68.565, 357.985],
    ["M9", 62.565, 399.985],
    ["M9", 62.565, 403.985],
    ["M9", 62.565, 407.985],
    ["M9", 65.565, 399.985],
    ["M9", 65.565, 403.985],
    ["M9", 65.565, 407.985],
    ["M9", 68.565, 399.985],
    ["M9", 68.565, 403.985],
    ["M9", 68.565, 407.985],
    ["M9", 112.565, 49.985],
    ["M9", 112.565, 53.985],
    ["M9", 112.565, 57.985],
    ["M9", 115.565, 49.985],
    ["M9", 115.565, 53.985],
    ["M9", 115.565, 57.985],
    ["M9", 118.565, 49.985],
    ["M9", 118.565, 53.985],
    ["M9", 118.565, 57.985],
    ["M9", 112.565, 199.985],
    ["M9", 112.565, 203.985],
    ["M9", 112.565, 207.985],
    ["M9", 115.565, 199.985],
    ["M9", 115.565, 203.985],
    ["M9", 115.565, 207.985],
    ["M9", 118.565, 199.985],
    ["M9", 118.565, 203.985],
    ["M9", 118.565, 207.985],
    ["M9", 112.565, 349.985],
    ["M9", 112.565, 353.985],
    ["M9", 112.565, 357.985],
    ["M9", 115.565, 349.985],
    ["M9", 115.565, 353.985],
    ["M9", 115.565, 357.985],
    ["M9", 118.565, 349.985],
    ["M9", 118.565, 353.985],
    ["M9", 118.565, 357.985],
    ["M9", 112.565, 399.985],
    ["M9", 112.565, 403.985],
    ["M9", 112.565, 407.985],
    ["M9", 115.565, 399.985],
    ["M9", 115.565, 403.985],
    ["M9", 115.565, 407.985],
    ["M9", 118.565, 399.985],
    ["M9", 118.565, 403.985],
    ["M9", 118.565, 407.985],
    ["M9", 162.565, 49.985],
    ["M9", 162.565, 53.985],
    ["M9", 162.565, 57.985],
    ["M9", 165.565, 49.985],
    ["M9", 165.565, 53.985],
    ["M9", 165.565, 57.985],
    ["M9", 168.565, 49.985],
    ["M9", 168.565, 53.985],
    ["M9", 168.565, 57.985],
    ["M9", 162.565, 199.985],
    ["M9", 162.565, 203.985],
    ["M9", 162.565, 207.985],
    ["M9", 165.565, 199.985],
    ["M9", 165.565, 203.985],
    ["M9", 165.565, 207.985],
    ["M9", 168.565, 199.985],
    ["M9", 168.565, 203.985],
    ["M9", 168.565, 207.985],
    ["M9", 162.565, 349.985],
    ["M9", 162.565, 353.985],
    ["M9", 162.565, 357.985],
    ["M9", 165.565, 349.985],
    ["M9", 165.565, 353.985],
    ["M9", 165.565, 357.985],
    ["M9", 168.565, 349.985],
    ["M9", 168.565, 353.985],
    ["M9", 168.565, 357.985],
    ["M9", 162.565, 399.985],
    ["M9", 162.565, 403.985],
    ["M9", 162.565, 407.985],
    ["M9", 165.565, 399.985],
    ["M9", 165.565, 403.985],
    ["M9", 165.565, 407.985],
    ["M9", 168.565, 399.985],
    ["M9", 168.565, 403.985],
    ["M9", 168.565, 407.985],
    ["M9", 212.565, 49.985],
    ["M9", 212.565, 53.985],
    ["M9", 212.565, 57.985],
    ["M9", 215.565, 49.985],
    ["M9", 215.565, 53.985],
    ["M9", 215.565, 57.985],
    ["M9", 218.565, 49.985],
    ["M9", 218.565, 53.985],
    ["M9", 218.565, 57.985],
    ["M9", 212.565, 99.985],
    ["M9", 212.565, 103.985],
    ["M9", 212.565, 107.985],
    ["M9", 215.565, 99.985],
    ["M9", 215.565, 103.985],
    ["M9", 215.565, 107.985],
    ["M9", 218.565, 99.985],
    ["M9", 218.565, 103.985],
    ["M9", 218.565, 107.985],
    ["M9", 212.565, 149.985],
    ["M9", 212.565, 153.985],
    ["M9", 212.565, 157.985],
    ["M9", 215.565, 149.985],
    ["M9", 215.565, 153.985],
    ["M9", 215.565, 157.985],
    ["M9", 218.565, 149.985],
    ["M9", 218.565, 153.985],
    ["M9", 218.565, 157.985],
    ["M9", 212.565, 199.985],
    ["M9", 212.565, 203.985],
    ["M9", 212.565, 207.985],
    ["M9", 215.565, 199.985],
    ["M9", 215.565, 203.985],
    ["M9", 215.565, 207.985],
    ["M9", 218.565, 199.985],
    ["M9", 218.565, 203.985],
    ["M9", 218.565, 207.985],
    ["M9", 212.565, 249.985],
    ["M9", 212.565, 253.985],
    ["M9", 212.565, 257.985],
    ["M9", 215.565, 249.985],
    ["M9", 215.565, 253.985],
    ["M9", 215.565, 257.985],
    ["M9", 218.565, 249.985],
    ["M9", 218.565, 253.985],
    ["M9", 218.565, 257.985],
    ["M9", 212.565, 299.985],
    ["M9", 212.565, 303.985],
    ["M9", 212.565, 307.985],
    ["M9", 215.565, 299.985],
    ["M9", 215.565, 303.985],
    ["M9", 215.565, 307.985],
    ["M9", 218.565, 299.985],
    ["M9", 218.565, 303.985],
    ["M9", 218.565, 307.985],
    ["M9", 212.565, 349.985],
    ["M9", 212.565, 353.985],
    ["M9", 212.565, 357.985],
    ["M9", 215.565, 349.985],
    ["M9", 215.565, 353.985],
    ["M9", 215.565, 357.985],
    ["M9", 218.565, 349.985],
    ["M9", 218.565, 353.985],
    ["M9", 218.565, 357.985],
    ["M9", 212.565, 399.985],
    ["M9", 212.565, 403.985],
    ["M9", 212.565, 407.985],
    ["M9", 215.565, 399.985],
    ["M9", 215.565, 403.985],
    ["M9", 215.565, 407.985],
    ["M9", 218.565, 399.985],
    ["M9", 218.565, 403.985],
    ["M9", 218.565, 407.985],
    ["M9", 262.565, 49.985],
    ["M9", 262.565, 53.985],
    ["M9", 262.565, 57.985],
    ["M9", 265.565, 49.985],
    ["M9", 265.565, 53.985],
    ["M9", 265.565, 57.985],
    ["M9", 268.565, 49.985],
    ["M9", 268.565, 53.985],
    ["M9", 268.565, 57.985],
    ["M9", 262.565, 199.985],
    ["M9", 262.565, 203.985],
    ["M9", 262.565, 207.985],
    ["M9", 265.565, 199.985],
    ["M9", 265.565, 203.985],
    ["M9", 265.565, 207.985],
    ["M9", 268.565, 199.985],
    ["M9", 268.565, 203.985],
    ["M9", 268.565, 207.985],
    ["M9", 262.565, 349.985],
    ["M9", 262.565, 353.985],
    ["M9", 262.565, 357.985],
    ["M9", 265.565, 349.985],
    ["M9", 265.565, 353.985],
    ["M9", 265.565, 357.985],
    ["M9", 268.565, 349.985],
    ["M9", 268.565, 353.985],
    ["M9", 268.565, 357.985],
    ["M9", 262.565, 399.985],
    ["M9", 262.565, 403.985],
    ["M9", 262.565, 407.985],
    ["M9", 265.565, 399.985],
    ["M9", 265.565, 403.985],
    ["M9", 265.565, 407.985],
    ["M9", 268.565, 399.985],
    ["M9", 268.565, 403.985],
    ["M9", 268.565, 407.985],
    ["M9", 312.565, 49.985],
    ["M9", 312.565, 53.985],
    ["M9", 312.565, 57.985],
    ["M9", 315.565, 49.985],
    ["M9", 315.565, 53.985],
    ["M9", 315.565, 57.985],
    ["M9", 318.565, 49.985],
    ["M9", 318.565, 53.985],
    ["M9", 318.565, 57.985],
    ["M9", 312.565, 199.985],
    ["M9", 312.565, 203.985],
    ["M9", 312.565, 207.985],
    ["M9", 315.565, 199.985],
    ["M9", 315.565, 203.985],
    ["M9", 315.565, 207.985],
    ["M9", 318.565, 199.985],
    ["M9", 318.565, 203.985],
    ["M9", 318.565, 207.985],
    ["M9", 312.565, 349.985],
    ["M9", 312.565, 353.985],
    ["M9", 312.565, 357.985],
    ["M9", 315.565, 349.985],
    ["M9", 315.565, 353.985],
    ["M9", 315.565, 357.985],
    ["M9", 318.565, 349.985],
    ["M9", 318.565, 353.985],
    ["M9", 318.565, 357.985],
    ["M9", 312.565, 399.985],
    ["M9", 312.565, 403.985],
    ["M9", 312.565, 407.985],
    ["M9", 315.565, 399.985],
    ["M9", 315.565, 403.985],
    ["M9", 315.565, 407.985],
    ["M9", 318.565, 399.985],
    ["M9", 318.565, 403.985],
    ["M9", 318.565, 407.985],
    ["M9", 362.565, 49.985],
    ["M9", 362.565, 53.985],
    ["M9", 362.565, 57.985],
    ["M9", 365.565, 49.985],
    ["M9", 365.565, 53.985],
    ["M9", 365.565, 57.985],
    ["M9", 368.565, 49.985],
    ["M9", 368.565, 53.985],
    ["M9", 368.565, 57.985],
    ["M9", 362.565, 99.985],
    ["M9", 362.565, 103.985],
    ["M9", 362.565, 107.985],
    ["M9", 365.565, 99.985],
    ["M9", 365.565, 103.985],
    ["M9", 365.565, 107.985],
    ["M9", 368.565, 99.985],
    ["M9", 368.565, 103.985],
    ["M9", 368.565, 107.985],
    ["M9", 362.565, 149.985],
    ["M9", 362.565, 153.985],
    ["M9", 362.565, 157.985],
    ["M9", 365.565, 149.985],
    ["M9", 365.565, 153.985],
    ["M9", 365.565, 157.985],
    ["M9", 368.565, 149.985],
    ["M9", 368.565, 153.985],
    ["M9", 368.565, 157.985],
    ["M9", 362.565, 199.985],
    ["M9", 362.565, 203.985],
    ["M9", 362.565, 207.985],
    ["M9", 365.565, 199.985],
    ["M9", 365.565, 203.985],
    ["M9", 365.565, 207.985],
    ["M9", 368.565, 199.985],
    ["M9", 368.565, 203.985],
    ["M9", 368.565, 207.985],
    ["M9", 362.565, 249.985],
    ["M9", 362.565, 253.985],
    ["M9", 362.565, 257.985],
    ["M9", 365.565, 249.985],
    ["M9", 365.565, 253.985],
    ["M9", 365.565, 257.985],
    ["M9", 368.565, 249.985],
    ["M9", 368.565, 253.985],
    ["M9", 368.565, 257.985],
    ["M9", 362.565, 299.985],
    ["M9", 362.565, 303.985],
    ["M9", 362.565, 307.985],
    ["M9", 365.565, 299.985],
    ["M9", 365.565, 303.985],
    ["M9", 365.565, 307.985],
    ["M9", 368.565, 299.985],
    ["M9", 368.565, 303.985],
    ["M9", 368.565, 307.985],
    ["M9", 362.565, 349.985],
    ["M9", 362.565, 353.985],
    ["M9", 362.565, 357.985],
    ["M9", 365.565, 349.985],
    ["M9", 365.565, 353.985],
    ["M9", 365.565, 357.985],
    ["M9", 368.565, 349.985],
    ["M9", 368.565, 353.985],
    ["M9", 368.565, 357.985],
    ["M9", 362.565, 399.985],
    ["M9", 362.565, 403.985],
    ["M9", 362.565, 407.985],
    ["M9", 365.565, 399.985],
    ["M9", 365.565, 403.985],
    ["M9", 365.565, 407.985],
    ["M9", 368.565, 399.985],
    ["M9", 368.565, 403.985],
    ["M9", 368.565, 407.985],
]
sources.VDD_LANE = [
    ["M9", 112.565, 99.985],
    ["M9", 112.565, 103.985],
    ["M9", 112.565, 107.985],
    ["M9", 115.565, 99.985],
    ["M9", 115.565, 103.985],
    ["M9", 115.565, 107.985],
    ["M9", 118.565, 99.985],
    ["M9", 118.565, 103.985],
    ["M9", 118.565, 107.985],
    ["M9", 112.565, 149.985],
    ["M9", 112.565, 153.985],
    ["M9", 112.565, 157.985],
    ["M9", 115.565, 149.985],
    ["M9", 115.565, 153.985],
    ["M9", 115.565, 157.985],
    ["M9", 118.565, 149.985],
    ["M9", 118.565, 153.985],
    ["M9", 118.565, 157.985],
    ["M9", 112.565, 249.985],
    ["M9", 112.565, 253.985],
    ["M9", 112.565, 257.985],
    ["M9", 115.565, 249.985],
    ["M9", 115.565, 253.985],
    ["M9", 115.565, 257.985],
    ["M9", 118.565, 249.985],
    ["M9", 118.565, 253.985],
    ["M9", 118.565, 257.985],
    ["M9", 112.565, 299.985],
    ["M9", 112.565, 303.985],
    ["M9", 112.565, 307.985],
    ["M9", 115.565, 299.985],
    ["M9", 115.565, 303.985],
    ["M9", 115.565, 307.985],
    ["M9", 118.565, 299.985],
    ["M9", 118.565, 303.985],
    ["M9", 118.565, 307.985],
    ["M9", 162.565, 99.985],
    ["M9", 162.565, 103.985],
    ["M9", 162.565, 107.985],
    ["M9", 165.565, 99.985],
    ["M9", 165.565, 103.985],
    ["M9", 165.565, 107.985],
    ["M9", 168.565, 99.985],
    ["M9", 168.565, 103.985],
    ["M9", 168.565, 107.985],
    ["M9", 162.565, 149.985],
    ["M9", 162.565, 153.985],
    ["M9", 162.565, 157.985],
    ["M9", 165.565, 149.985],
    ["M9", 165.565, 153.985],
    ["M9", 165.565, 157.985],
    ["M9", 168.565, 149.985],
    ["M9", 168.565, 153.985],
    ["M9", 168.565, 157.985],
    ["M9", 162.565, 249.985],
    ["M9", 162.565, 253.985],
    ["M9", 162.565, 257.985],
    ["M9", 165.565, 249.985],
    ["M9", 165.565, 253.985],
    ["M9", 165.565, 257.985],
    ["M9", 168.565, 249.985],
    ["M9", 168.565, 253.985],
    ["M9", 168.565, 257.985],
    ["M9", 162.565, 299.985],
    ["M9", 162.565, 303.985],
    ["M9", 162.565, 307.985],
    ["M9", 165.565, 299.985],
    ["M9", 165.565, 303.985],
    ["M9", 165.565, 307.985],
    ["M9", 168.565, 299.985],
    ["M9", 168.565, 303.985],
    ["M9", 168.565, 307.985],
    ["M9", 262.565, 99.985],
    ["M9", 262.565, 103.985],
    ["M9", 262.565, 107.985],
    ["M9", 265.565, 99.985],
    ["M9", 265.565, 103.985],
    ["M9", 265.565, 107.985],
    ["M9", 268.565, 99.985],
    ["M9", 268.565, 103.985],
    ["M9", 268.565, 107.985],
    ["M9", 262.565, 149.985],
    ["M9", 262.565, 153.985],
    ["M9", 262.565, 157.985],
    ["M9", 265.565, 149.985],
    ["M9", 265.565, 153.985],
    ["M9", 265.565, 157.985],
    ["M9", 268.565, 149.985],
    ["M9", 268.565, 153.985],
    ["M9", 268.565, 157.985],
    ["M9", 262.565, 249.985],
    ["M9", 262.565, 253.985],
    ["M9", 262.565, 257.985],
    ["M9", 265.565, 249.985],
    ["M9", 265.565, 253.985],
    ["M9", 265.565, 257.985],
    ["M9", 268.565, 249.985],
    ["M9", 268.565, 253.985],
    ["M9", 268.565, 257.985],
    ["M9", 262.565, 299.985],
    ["M9", 262.565, 303.985],
    ["M9", 262.565, 307.985],
    ["M9", 265.565, 299.985],
    ["M9", 265.565, 303.985],
    ["M9", 265.565, 307.985],
    ["M9", 268.565, 299.985],
    ["M9", 268.565, 303.985],
    ["M9", 268.565, 307.985],
    ["M9", 312.565, 99.985],
    ["M9", 312.565, 103.985],
    ["M9", 312.565, 107.985],
    ["M9", 315.565, 99.985],
    ["M9", 315.565, 103.985],
    ["M9", 315.565, 107.985],
    ["M9", 318.565, 99.985],
    ["M9", 318.565, 103.985],
    ["M9", 318.565, 107.985],
    ["M9", 312.565, 149.985],
    ["M9", 312.565, 153.985],
    ["M9", 312.565, 157.985],
    ["M9", 315.565, 149.985],
    ["M9", 315.565, 153.985],
    ["M9", 315.565, 157.985],
    ["M9", 318.565, 149.985],
    ["M9", 318.565, 153.985],
    ["M9", 318.565, 157.985],
    ["M9", 312.565, 249.985],
    ["M9", 312.565, 253.985],
    ["M9", 312.565, 257.985],
    ["M9", 315.565, 249.985],
    ["M9", 315.565, 253.985],
    ["M9", 315.565, 257.985],
    ["M9", 318.565, 249.985],
    ["M9", 318.565, 253.985],
    ["M9", 318.565, 257.985],
    ["M9", 312.565, 299.985],
    ["M9", 312.565, 303.985],
    ["M9", 312.565, 307.985],
    ["M9", 315.565, 299.985],
    ["M9", 315.565, 303.985],
    ["M9", 315.565, 307.985],
    ["M9", 318.565, 299.985],
    ["M9", 318.565, 303.985],
    ["M9", 318.565, 307.985],
]
sources.VSS = [
    ["M9", 25.065, 24.985],
    ["M9", 25.065, 28.985],
    ["M9", 25.065, 32.985],
    ["M9", 28.065, 24.985],
    ["M9", 28.065, 28.985],
    ["M9", 28.065, 32.985],
    ["M9", 31.065, 24.985],
    ["M9", 31.065, 28.985],
    ["M9", 31.065, 32.985],
    ["M9", 25.065, 74.985],
    ["M9", 25.065, 78.985],
    ["M9", 25.065, 82.985],
    ["M9", 28.065, 74.985],
    ["M9", 28.065, 78.985],
    ["M9", 28.065, 82.985],
    ["M9", 31.065, 74.985],
    ["M9", 31.065, 78.985],
    ["M9", 31.065, 82.985],
    ["M9", 25.065, 124.985],
    ["M9", 25.065, 128.985],
    ["M9", 25.065, 132.985],
    ["M9", 28.065, 124.985],
    ["M9", 28.065, 128.985],
    ["M9", 28.065, 132.985],
    ["M9", 31.065, 124.985],
    ["M9", 31.065, 128.985],
    ["M9", 31.065, 132.985],
    ["M9", 25.065, 174.985],
    ["M9", 25.065, 178.985],
    ["M9", 25.065, 182.985],
    ["M9", 28.065, 174.985],
    ["M9", 28.065, 178.985],
    ["M9", 28.065, 182.985],
    ["M9", 31.065, 174.985],
    ["M9", 31.065, 178.985],
    ["M9", 31.065, 182.985],
    ["M9", 25.065, 224.985],
    ["M9", 25.065, 228.985],
    ["M9", 25.065, 232.985],
    ["M9", 28.065, 224.985],
    ["M9", 28.065, 228.985],
    ["M9", 28.065, 232.985],
    ["M9", 31.065, 224.985],
    ["M9", 31.065, 228.985],
    ["M9", 31.065, 232.985],
    ["M9", 25.065, 274.985],
    ["M9", 25.065, 278.985],
    ["M9", 25.065, 282.985],
    ["M9", 28.065, 274.985],
    ["M9", 28.065, 278.985],
    ["M9", 28.065, 282.985],
    ["M9", 31.065, 274.985],
    ["M9", 31.065, 278.985],
    ["M9", 31.065, 282.985],
    ["M9", 25.065, 324.985],
    ["M9", 25.065, 328.985],
    ["M9", 25.065, 332.985],
    ["M9", 28.065, 324.985],
    ["M9", 28.065, 328.985],
    ["M9", 28.065, 332.985],
    ["M9", 31.065, 324.985],
    ["M9", 31.065, 328.985],
    ["M9", 31.065, 332.985],
    ["M9", 25.065, 374.985],
    ["M9", 25.065, 378.985],
    ["M9", 25.065, 382.985],
    ["M9", 28.065, 374.985],
    ["M9", 28.065, 378.985],
    ["M9", 28.065, 382.985],
    ["M9", 31.065, 374.985],
    ["M9", 31.065, 378.985],
    ["M9", 31.065, 382.985],
    ["M9", 75.065, 24.985],
    ["M9", 75.065, 28.985],
    ["M9", 75.065, 32.985],
    ["M9", 78.065, 24.985],
    ["M9", 78.065, 28.985],
    ["M9", 78.065, 32.985],
    ["M9", 81.065, 24.985],
    ["M9", 81.065, 28.985],
    ["M9", 81.065, 32.985],
    ["M9", 75.065, 74.985],
    ["M9", 75.065, 78.985],
    ["M9", 75.065, 82.985],
    ["M9", 78.065, 74.985],
    ["M9", 78.065, 78.985],
    ["M9", 78.065, 82.985],
    ["M9", 81.065, 74.985],
    ["M9", 81.065, 78.985],
    ["M9", 81.065, 82.985],
    ["M9", 75.065, 124.985],
    ["M9", 75.065, 128.985],
    ["M9", 75.065, 132.985],
    ["M9", 78.065, 124.985],
    ["M9", 78.065, 128.985],
    ["M9", 78.065, 132.985],
    ["M9", 81.065, 124.985],
    ["M9", 81.065, 128.985],
    ["M9", 81.065, 132.985],
    ["M9", 75.065, 174.985],
    ["M9", 75.065, 178.985],
    ["M9", 75.065, 182.985],
    ["M9", 78.065, 174.985],
    ["M9", 78.065, 178.985],
    ["M9", 78.065, 182.985],
    ["M9", 81.065, 174.985],
    ["M9", 81.065, 178.985],
    ["M9", 81.065, 182.985],
    ["M9", 75.065, 224.985],
    ["M9", 75.065, 228.985],
    ["M9", 75.065, 232.985],
    ["M9", 78.065, 224.985],
    ["M9", 78.065, 228.985],
    ["M9", 78.065, 232.985],
    ["M9", 81.065, 224.985],
    ["M9", 81.065, 228.985],
    ["M9", 81.065, 232.985],
    ["M9", 75.065, 274.985],
    ["M9", 75.065, 278.985],
    ["M9", 75.065, 282.985],
    ["M9", 78.065, 274.985],
    ["M9", 78.065, 278.985],
    ["M9", 78.065, 282.985],
    ["M9", 81.065, 274.985],
    ["M9", 81.065, 278.985],
    ["M9", 81.065, 282.985],
    ["M9", 75.065, 324.985],
    ["M9", 75.065, 328.985],
    ["M9", 75.065, 332.985],
    ["M9", 78.065, 324.985],
    ["M9", 78.065, 328.985],
    ["M9", 78.065, 332.985],
    ["M9", 81.065, 324.985],
    ["M9", 81.065, 328.985],
    ["M9", 81.065, 332.985],
    ["M9", 75.065, 374.985],
    ["M9", 75.065, 378.985],
    ["M9", 75.065, 382.985],
    ["M9", 78.065, 374.985],
    ["M9", 78.065, 378.985],
    ["M9", 78.065, 382.985],
    ["M9", 81.065, 374.985],
    ["M9", 81.065, 378.985],
    ["M9", 81.065, 382.985],
    ["M9", 125.065, 24.985],
    ["M9", 125.065, 28.985],
    ["M9", 125.065, 32.985],
    ["M9", 128.065, 24.985],
    ["M9", 128.065, 28.985],
    ["M9", 128.065, 32.985],
    ["M9", 131.065, 24.985],
    ["M9", 131.065, 28.985],
    ["M9", 131.065, 32.985],
    ["M9", 125.065, 74.985],
    ["M9", 125.065, 78.985],
    ["M9", 125.065, 82.985],
    ["M9", 128.065, 74.985],
    ["M9", 128.065, 78.985],
    ["M9", 128.065, 82.985],
    ["M9", 131.065, 74.985],
    ["M9", 131.065, 78.985],
    ["M9", 131.065, 82.985],
    ["M9", 125.065, 124.985],
    ["M9", 125.065, 128.985],
    ["M9", 125.065, 132.985],
    ["M9", 128.065, 124.985],
    ["M9", 128.065, 128.985],
    ["M9", 128.065, 132.985],
    ["M9", 131.065, 124.985],
    ["M9", 131.065, 128.985],
    ["M9", 131.065, 132.985],
    ["M9", 125.065, 174.985],
    ["M9", 125.065, 178.985],
    ["M9", 125.065, 182.985],
    ["M9", 128.065, 174.985],
    ["M9", 128.065, 178.985],
    ["M9", 128.065, 182.985],
    ["M9", 131.065, 174.985],
    ["M9", 131.065, 178.985],
    ["M9", 131.065, 182.985],
    ["M9", 125.065, 224.985],
    ["M9", 125.065, 228.985],
    ["M9", 125.065, 232.985],
    ["M9", 128.065, 224.985],
    ["M9", 128.065, 228.985],
    ["M9", 128.065, 232.985],
    ["M9", 131.065, 224.985],
    ["M9", 131.065, 228.985],
    ["M9", 131.065, 232.985],
    ["M9", 125.065, 274.985],
    ["M9", 125.065, 278.985],
    ["M9", 125.065, 282.985],
    ["M9", 128.065, 274.985],
    ["M9", 128.065, 278.985],
    ["M9", 128.065, 282.985],
    ["M9", 131.065, 274.985],
    ["M9", 131.065, 278.985],
    ["M9", 131.065, 282.985],
    ["M9", 125.065, 324.985],
    ["M9", 125.065, 328.985],
    ["M9", 125.065, 332.985],
    ["M9", 128.065, 324.985],
    ["M9", 128.065, 328.985],
    ["M9", 128.065, 332.985],
    ["M9", 131.065, 324.985],
    ["M9", 131.065, 328.985],
    ["M9", 131.065, 332.985],
    ["M9", 125.065, 374.985],
    ["M9", 125.065, 378.985],
    ["M9", 125.065, 382.985],
    ["M9", 128.065, 374.985],
    ["M9", 128.065, 378.985],
    ["M9", 128.065, 382.985],
    ["M9", 131.065, 374.985],
    ["M9", 131.065, 378.985],
    ["M9", 131.065, 382.985],
    ["M9", 175.065, 24.985],
    ["M9", 175.065, 28.985],
    ["M9", 175.065, 32.985],
    ["M9", 178.065, 24.985],
    ["M9", 178.065, 28.985],
    ["M9", 178.065, 32.985],
    ["M9", 181.065, 24.985],
    ["M9", 181.065, 28.985],
    ["M9", 181.065, 32.985],
    ["M9", 175.065, 74.985],
    ["M9", 175.065, 78.985],
    ["M9", 175.065, 82.985],
    ["M9", 178.065, 74.985],
    ["M9", 178.065, 78.985],
    ["M9", 178.065, 82.985],
    ["M9", 181.065, 74.985],
    ["M9", 181.065, 78.985],
    ["M9", 181.065, 82.985],
    ["M9", 175.065, 124.985],
    ["M9", 175.065, 128.985],
    ["M9", 175.065, 132.985],
    ["M9", 178.065, 124.985],
    ["M9", 178.065, 128.985],
    ["M9", 178.065, 132.985],
    ["M9", 181.065, 124.985],
    ["M9", 181.065, 128.985],
    ["M9", 181.065, 132.985],
    ["M9", 175.065, 174.985],
    ["M9", 175.065, 178.985],
    ["M9", 175.065, 182.985],
    ["M9", 178.065, 174.985],
    ["M9", 178.065, 178.985],
    ["M9", 178.065, 182.985],
    ["M9", 181.065, 174.985],
    ["M9", 181.065, 178.985],
    ["M9", 181.065, 182.985],
    ["M9", 175.065, 224.985],
    ["M9", 175.065, 228.985],
    ["M9", 175.065, 232.985],
    ["M9", 178.065, 224.985],
    ["M9", 178.065, 228.985],
    ["M9", 178.065, 232.985],
    ["M9", 181.065, 224.985],
    ["M9", 181.065, 228.985],
    ["M9", 181.065, 232.985],
    ["M9", 175.065, 274.985],
    ["M9", 175.065, 278.985],
    ["M9", 175.065, 282.985],
    ["M9", 178.065, 274.985],
    ["M9", 178.065, 278.985],
    ["M9", 178.065, 282.985],
    ["M9", 181.065, 274.985],
    ["M9", 181.065, 278.985],
    ["M9", 181.065, 282.985],
    ["M9", 175.065, 324.985],
    ["M9", 175.065, 328.985],
    ["M9", 175.065, 332.985],
    ["M9", 178.065, 324.985],
    ["M9", 178.065, 328.985],
    ["M9", 178.065, 332.985],
    ["M9", 181.065, 324.985],
    ["M9", 181.065, 328.985],
    ["M9", 181.065, 332.985],
    ["M9", 175.065, 374.985],
    ["M9", 175.065, 378.985],
    ["M9", 175.065, 382.985],
    ["M9", 178.065, 374.985],
    ["M9", 178.065, 378.985],
    ["M9", 178.065, 382.985],
    ["M9", 181.065, 374.985],
    ["M9", 181.065, 378.985],
    ["M9", 181.065, 382.985],
    ["M9", 225.065, 24.985],
    ["M9", 225.065, 28.985],
    ["M9", 225.065, 32.985],
    ["M9", 228.065, 24.985],
    ["M9", 228.065, 28.985],
    ["M9", 228.065, 32.985],
    ["M9", 231.065, 24.985],
    ["M9", 231.065, 28.985],
    ["M9", 231.065, 32.985],
    ["M9", 225.065, 74.985],
    ["M9", 225.065, 78.985],
    ["M9", 225.065, 82.985],
    ["M9", 228.065, 74.985],
    ["M9", 228.065, 78.985],
    ["M9", 228.065, 82.985],
    ["M9", 231.065, 74.985],
    ["M9", 231.065, 78.985],
    ["M9", 231.065, 82.985],
    ["M9", 225.065, 124.985],
    ["M9", 225.065, 128.985],
    ["M9", 225.065, 132.985],
    ["M9", 228.065, 124.985],
    ["M9", 228.065, 128.985],
    ["M9", 228.065, 132.985],
    ["M9", 231.065, 124.985],
    ["M9", 231.065, 128.985],
    ["M9", 231.065, 132.985],
    ["M9", 225.065, 174.985],
    ["M9", 225.065, 178.985],
    ["M9", 225.065, 182.985],
    ["M9", 228.065, 174.985],
    ["M9", 228.065, 178.985],
    ["M9", 228.065, 182.985],
    ["M9", 231.065, 174.985],
    ["M9", 231.065, 178.985],
    ["M9", 231.065, 182.985],
    ["M9", 225.065, 224.985],
    ["M9", 225.065, 228.985],
    ["M9", 225.065, 232.985],
    ["M9", 228.065, 224.985],
    ["M9", 228.065, 228.985],
    ["M9", 228.065, 232.985],
    ["M9", 231.065, 224.985],
    ["M9", 231.065, 228.985],
    ["M9", 231.065, 232.985],
    ["M9", 225.065, 274.985],
    ["M9", 225.065, 278.985],
    ["M9", 225.065, 282.985],
    ["M9", 228.065, 274.985],
    ["M9", 228.065, 278.985],
    ["M9", 228.065, 282.985],
    ["M9", 231.065, 274.985],
    ["M9", 231.065, 278.985],
    ["M9", 231.065, 282.985],
    ["M9", 225.065, 324.985],
    ["M9", 225.065, 328.985],
    ["M9", 225.065, 332.985],
    ["M9", 228.065, 324.985],
    ["M9", 228.065, 328.985],
    ["M9", 228.065, 332.985],
    ["M9", 231.065, 324.985],
    ["M9", 231.065, 328.985],
    ["M9", 231.065, 332.985],
    ["M9", 225.065, 374.985],
    ["M9", 225.065, 378.985],
    ["M9", 225.065, 382.985],
    ["M9", 228.065, 374.985],
    ["M9", 228.065, 378.985],
    ["M9", 228.065, 382.985],
    ["M9", 231.065, 374.985],
    ["M9", 231.065, 378.985],
    ["M9", 231.065, 382.985],
    ["M9", 275.065, 24.985],
    ["M9", 275.065, 28.985],
    ["M9", 275.065, 32.985],
    ["M9", 278.065, 24.985],
    ["M9", 278.065, 28.985],
    ["M9", 278.065, 32.985],
    ["M9", 281.065, 24.985],
    ["M9", 281.065, 28.985],
    ["M9", 281.065, 32.985],
    ["M9", 275.065, 74.985],
    ["M9", 275.065, 78.985],
    ["M9", 275.065, 82.985],
    ["M9", 278.065, 74.985],
    ["M9", 278.065, 78.985],
    ["M9", 278.065, 82.985],
    ["M9", 281.065, 74.985],
    ["M9", 281.065, 78.985],
    ["M9", 281.065, 82.985],
    ["M9", 275.065, 124.985],
    ["M9", 275.065, 128.985],
    ["M9", 275.065, 132.985],
    ["M9", 278.065, 124.985],
    ["M9", 278.065, 128.985],
    ["M9", 278.065, 132.985],
    ["M9", 281.065, 124.985],
    ["M9", 281.065, 128.985],
    ["M9", 281.065, 132.985],
    ["M9", 275.065, 174.985],
    ["M9", 275.065, 178.985],
    ["M9", 275.065, 182.985],
    ["M9", 278.065, 174.985],
    ["M9", 278.065, 178.985],
    ["M9", 278.065, 182.985],
    ["M9", 281.065, 174.985],
    ["M9", 281.065, 178.985],
    ["M9", 281.065, 182.985],
    ["M9", 275.065, 224.985],
    ["M9", 275.065, 228.985],
    ["M9", 275.065, 232.985],
    ["M9", 278.065, 224.985],
    ["M9", 278.065, 228.985],
    ["M9", 278.065, 232.985],
    ["M9", 281.065, 224.985],
    ["M9", 281.065, 228.985],
    ["M9", 281.065, 232.985],
    ["M9", 275.065, 274.985],
    ["M9", 275.065, 278.985],
    ["M9", 275.065, 282.985],
    ["M9", 278.065, 274.985],
    ["M9", 278.065, 278.985],
    ["M9", 278.065, 282.985],
    ["M9", 281.065, 274.985],
    ["M9", 281.065, 278.985],
    ["M9", 281.065, 282.985],
    ["M9", 275.065, 324.985],
    ["M9", 275.065, 328.985],
    ["M9", 275.065, 332.985],
    ["M9", 278.065, 324.985],
    ["M9", 278.065, 328.985],
    ["M9", 278.065, 332.985],
    ["M9", 281.065, 324.985],
    ["M9", 281.065, 328.985],
    ["M9", 281.065, 332.985],
    ["M9", 275.065, 374.985],
    ["M9", 275.065, 378.985],
    ["M9", 275.065, 382.985],
    ["M9", 278.065, 374.985],
    ["M9", 278.065, 378.985],
    ["M9", 278.065, 382.985],
    ["M9", 281.065, 374.985],
    ["M9", 281.065, 378.985],
    ["M9", 281.065, 382.985],
    ["M9", 325.065, 24.985],
    ["M9", 325.065, 28.985],
    ["M9", 325.065, 32.985],
    ["M9", 328.065, 24.985],
    ["M9", 328.065, 28.985],
    ["M9", 328.065, 32.985],
    ["M9", 331.065, 24.985],
    ["M9", 331.065, 28.985],
    ["M9", 331.065, 32.985],
    ["M9", 325.065, 74.985],
    ["M9", 325.065, 78.985],
    ["M9", 325.065, 82.985],
    ["M9", 328.065, 74.985],
    ["M9", 328.065, 78.985],
    ["M9", 328.065, 82.985],
    ["M9", 331.065, 74.985],
    ["M9", 331.065, 78.985],
    ["M9", 331.065, 82.985],
    ["M9", 325.065, 124.985],
    ["M9", 325.065, 128.985],
    ["M9", 325.065, 132.985],
    ["M9", 328.065, 124.985],
    ["M9", 328.065, 128.985],
    ["M9", 328.065, 132.985],
    ["M9", 331.065, 124.985],
    ["M9", 331.065, 128.985],
    ["M9", 331.065, 132.985],
    ["M9", 325.065, 174.985],
    ["M9", 325.065, 178.985],
    ["M9", 325.065, 182.985],
    ["M9", 328.065, 174.985],
    ["M9", 328.065, 178.985],
    ["M9", 328.065, 182.985],
    ["M9", 331.065, 174.985],
    ["M9", 331.065, 178.985],
    ["M9", 331.065, 182.985],
    ["M9", 325.065, 224.985],
    ["M9", 325.065, 228.985],
    ["M9", 325.065, 232.985],
    ["M9", 328.065, 224.985],
    ["M9", 328.065, 228.985],
    ["M9", 328.065, 232.985],
    ["M9", 331.065, 224.985],
    ["M9", 331.065, 228.985],
    ["M9", 331.065, 232.985],
    ["M9", 325.065, 274.985],
    ["M9", 325.065, 278.985],
    ["M9", 325.065, 282.985],
    ["M9", 328.065, 274.985],
    ["M9", 328.065, 278.985],
    ["M9", 328.065, 282.985],
    ["M9", 331.065, 274.985],
    ["M9", 331.065, 278.985],
    ["M9", 331.065, 282.985],
    ["M9", 325.065, 324.985],
    ["M9", 325.065, 328.985],
    ["M9", 325.065, 332.985],
    ["M9", 328.065, 324.985],
    ["M9", 328.065, 328.985],
    ["M9", 328.065, 332.985],
    ["M9", 331.065, 324.985],
    ["M9", 331.065, 328.985],
    ["M9", 331.065, 332.985],
    ["M9", 325.065, 374.985],
    ["M9", 325.065, 378.985],
    ["M9", 325.065, 382.985],
    ["M9", 328.065, 374.985],
    ["M9", 328.065, 378.985],
    ["M9", 328.065, 382.985],
    ["M9", 331.065, 374.985],
    ["M9", 331.065, 378.985],
    ["M9", 331.065, 382.985],
    ["M9", 375.065, 24.985],
    ["M9", 375.065, 28.985],
    ["M9", 375.065, 32.985],
    ["M9", 378.065, 24.985],
    ["M9", 378.065, 28.985],
    ["M9", 378.065, 32.985],
    ["M9", 381.065, 24.985],
    ["M9", 381.065, 28.985],
    ["M9", 381.065, 32.985],
    ["M9", 375.065, 74.985],
    ["M9", 375.065, 78.985],
    ["M9", 375.065, 82.985],
    ["M9", 378.065, 74.985],
    ["M9", 378.065, 78.985],
    ["M9", 378.065, 82.985],
    ["M9", 381.065, 74.985],
    ["M9", 381.065, 78.985],
    ["M9", 381.065, 82.985],
    ["M9", 375.065, 124.985],
    ["M9", 375.065, 128.985],
    ["M9", 375.065, 132.985],
    ["M9", 378.065, 124.985],
    ["M9", 378.065, 128.985],
    ["M9", 378.065, 132.985],
    ["M9", 381.065, 124.985],
    ["M9", 381.065, 128.985],
    ["M9", 381.065, 132.985],
    ["M9", 375.065, 174.985],
    ["M9", 375.065, 178.985],
    ["M9", 375.065, 182.985],
    ["M9", 378.065, 174.985],
    ["M9", 378.065, 178.985],
    ["M9", 378.065, 182.985],
    ["M9", 381.065, 174.985],
    ["M9", 381.065, 178.985],
    ["M9", 381.065, 182.985],
    ["M9", 375.065, 224.985],
    ["M9", 375.065, 228.985],
    ["M9", 375.065, 232.985],
    ["M9", 378.065, 224.985],
    ["M9", 378.065, 228.985],
    ["M9", 378.065, 232.985],
    ["M9", 381.065, 224.985],
    ["M9", 381.065, 228.985],
    ["M9", 381.065, 232.985],
    ["M9", 375.065, 274.985],
    ["M9", 375.065, 278.985],
    ["M9", 375.065, 282.985],
    ["M9", 378.065, 274.985],
    ["M9", 378.065, 278.985],
    ["M9", 378.065, 282.985],
    ["M9", 381.065, 274.985],
    ["M9", 381.065, 278.985],
    ["M9", 381.065, 282.985],
    ["M9", 375.065, 324.985],
    ["M9", 375.065, 328.985],
    ["M9", 375.065, 332.985],
    ["M9", 378.065, 324.985],
    ["M9", 378.065, 328.985],
    ["M9", 378.065, 332.985],
    ["M9", 381.065, 324.985],
    ["M9", 381.065, 328.985],
    ["M9", 381.065, 332.985],
    ["M9", 375.065, 374.985],
    ["M9", 375.065, 378.985],
    ["M9", 375.065, 382.985],
    ["M9", 378.065, 374.985],
    ["M9", 378.065, 378.985],
    ["M9", 378.065, 382.985],
    ["M9", 381.065, 374.985],
    ["M9", 381.065, 378.985],
    ["M9", 381.065, 382.985],
]
