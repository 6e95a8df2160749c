# bumps of the top, one a feed point list per rail, written by the top's floorplan stage
# (flow/top/pdn.tcl); the layout checks this copy against the floorplan's own
[power]
sources.VDD = [
    ["M9", 11.065, 49.985],
    ["M9", 11.065, 53.985],
    ["M9", 11.065, 57.985],
    ["M9", 14.065, 49.985],
    ["M9", 14.065, 53.985],
    ["M9", 14.065, 57.985],
    ["M9", 17.065, 49.985],
    ["M9", 17.065, 53.985],
    ["M9", 17.065, 57.985],
    ["M9", 20.065, 49.985],
    ["M9", 20.065, 53.985],
    ["M9", 20.065, 57.985],
    ["M9", 11.065, 99.985],
    ["M9", 11.065, 103.985],
    ["M9", 11.065, 107.985],
    ["M9", 14.065, 99.985],
    ["M9", 14.065, 103.985],
    ["M9", 14.065, 107.985],
    ["M9", 17.065, 99.985],
    ["M9", 17.065, 103.985],
    ["M9", 17.065, 107.985],
    ["M9", 20.065, 99.985],
    ["M9", 20.065, 103.985],
    ["M9", 20.065, 107.985],
    ["M9", 11.065, 149.985],
    ["M9", 11.065, 153.985],
    ["M9", 11.065, 157.985],
    ["M9", 14.065, 149.985],
    ["M9", 14.065, 153.985],
    ["M9", 14.065, 157.985],
    ["M9", 17.065, 149.985],
    ["M9", 17.065, 153.985],
    ["M9", 17.065, 157.985],
    ["M9", 20.065, 149.985],
    ["M9", 20.065, 153.985],
    ["M9", 20.065, 157.985],
    ["M9", 11.065, 199.985],
    ["M9", 11.065, 203.985],
    ["M9", 11.065, 207.985],
    ["M9", 14.065, 199.985],
    ["M9", 14.065, 203.985],
    ["M9", 14.065, 207.985],
    ["M9", 17.065, 199.985],
    ["M9", 17.065, 203.985],
    ["M9", 17.065, 207.985],
    ["M9", 20.065, 199.985],
    ["M9", 20.065, 203.985],
    ["M9", 20.065, 207.985],
    ["M9", 11.065, 249.985],
    ["M9", 11.065, 253.985],
    ["M9", 11.065, 257.985],
    ["M9", 14.065, 249.985],
    ["M9", 14.065, 253.985],
    ["M9", 14.065, 257.985],
    ["M9", 17.065, 249.985],
    ["M9", 17.065, 253.985],
    ["M9", 17.065, 257.985],
    ["M9", 20.065, 249.985],
    ["M9", 20.065, 253.985],
    ["M9", 20.065, 257.985],
    ["M9", 11.065, 299.985],
    ["M9", 11.065, 303.985],
    ["M9", 11.065, 307.985],
    ["M9", 14.065, 299.985],
    ["M9", 14.065, 303.985],
    ["M9", 14.065, 307.985],
    ["M9", 17.065, 299.985],
    ["M9", 17.065, 303.985],
    ["M9", 17.065, 307.985],
    ["M9", 20.065, 299.985],
    ["M9", 20.065, 303.985],
    ["M9", 20.065, 307.985],
    ["M9", 11.065, 349.985],
    ["M9", 11.065, 353.985],
    ["M9", 11.065, 357.985],
    ["M9", 14.065, 349.985],
    ["M9", 14.065, 353.985],
    ["M9", 14.065, 357.985],
    ["M9", 17.065, 349.985],
    ["M9", 17.065, 353.985],
    ["M9", 17.065, 357.985],
    ["M9", 20.065, 349.985],
    ["M9", 20.065, 353.985],
    ["M9", 20.065, 357.985],
    ["M9", 11.065, 399.985],
    ["M9", 11.065, 403.985],
    ["M9", 11.065, 407.985],
    ["M9", 14.065, 399.985],
    ["M9", 14.065, 403.985],
    ["M9", 14.065, 407.985],
    ["M9", 17.065, 399.985],
    ["M9", 17.065, 403.985],
    ["M9", 17.065, 407.985],
    ["M9", 20.065, 399.985],
    ["M9", 20.065, 403.985],
    ["M9", 20.065, 407.985],
    ["M9", 61.065, 49.985],
    ["M9", 61.065, 53.985],
    ["M9", 61.065, 57.985],
    ["M9", 64.065, 49.985],
    ["M9", 64.065, 53.985],
    ["M9", 64.065, 57.985],
    ["M9", 67.065, 49.985],
    ["M9", 67.065, 53.985],
    ["M9", 67.065, 57.985],
    ["M9", 70.065, 49.985],
    ["M9", 70.065, 53.985],
    ["M9", 70.065, 57.985],
    ["M9", 61.065, 99.985],
    ["M9", 61.065, 103.985],
    ["M9", 61.065, 107.985],
    ["M9", 64.065, 99.985],
    ["M9", 64.065, 103.985],
    ["M9", 64.065, 107.985],
    ["M9", 67.065, 99.985],
    ["M9", 67.065, 103.985],
    ["M9", 67.065, 107.985],
    ["M9", 70.065, 99.985],
    ["M9", 70.065, 103.985],
    ["M9", 70.065, 107.985],
    ["M9", 61.065, 149.985],
    ["M9", 61.065, 153.985],
    ["M9", 61.065, 157.985],
    ["M9", 64.065, 149.985],
    ["M9", 64.065, 153.985],
    ["M9", 64.065, 157.985],
    ["M9", 67.065, 149.985],
    ["M9", 67.065, 153.985],
    ["M9", 67.065, 157.985],
    ["M9", 70.065, 149.985],
    ["M9", 70.065, 153.985],
    ["M9", 70.065, 157.985],
    ["M9", 61.065, 199.985],
    ["M9", 61.065, 203.985],
    ["M9", 61.065, 207.985],
    ["M9", 64.065, 199.985],
    ["M9", 64.065, 203.985],
    ["M9", 64.065, 207.985],
    ["M9", 67.065, 199.985],
    ["M9", 67.065, 203.985],
    ["M9", 67.065, 207.985],
    ["M9", 70.065, 199.985],
    ["M9", 70.065, 203.985],
    ["M9", 70.065, 207.985],
    ["M9", 61.065, 249.985],
    ["M9", 61.065, 253.985],
    ["M9", 61.065, 257.985],
    ["M9", 64.065, 249.985],
    ["M9", 64.065, 253.985],
    ["M9", 64.065, 257.985],
    ["M9", 67.065, 249.985],
    ["M9", 67.065, 253.985],
    ["M9", 67.065, 257.985],
    ["M9", 70.065, 249.985],
    ["M9", 70.065, 253.985],
    ["M9", 70.065, 257.985],
    ["M9", 61.065, 299.985],
    ["M9", 61.065, 303.985],
    ["M9", 61.065, 307.985],
    ["M9", 64.065, 299.985],
    ["M9", 64.065, 303.985],
    ["M9", 64.065, 307.985],
    ["M9", 67.065, 299.985],
    ["M9", 67.065, 303.985],
    ["M9", 67.065, 307.985],
    ["M9", 70.065, 299.985],
    ["M9", 70.065, 303.985],
    ["M9", 70.065, 307.985],
    ["M9", 61.065, 349.985],
    ["M9", 61.065, 353.985],
    ["M9", 61.065, 357.985],
    ["M9", 64.065, 349.985],
    ["M9", 64.065, 353.985],
    ["M9", 64.065, 357.985],
    ["M9", 67.065, 349.985],
    ["M9", 67.065, 353.985],
    ["M9", 67.065, 357.985],
    ["M9", 70.065, 349.985],
    ["M9", 70.065, 353.985],
    ["M9", 70.065, 357.985],
    ["M9", 61.065, 399.985],
    ["M9", 61.065, 403.985],
    ["M9", 61.065, 407.985],
    ["M9", 64.065, 399.985],
    ["M9", 64.065, 403.985],
    ["M9", 64.065, 407.985],
    ["M9", 67.065, 399.985],
    ["M9", 67.065, 403.985],
    ["M9", 67.065, 407.985],
    ["M9", 70.065, 399.985],
    ["M9", 70.065, 403.985],
    ["M9", 70.065, 407.985],
    ["M9", 111.065, 49.985],
    ["M9", 111.065, 53.985],
    ["M9", 111.065, 57.985],
    ["M9", 114.065, 49.985],
    ["M9", 114.065, 53.985],
    ["M9", 114.065, 57.985],
    ["M9", 117.065, 49.985],
    ["M9", 117.065, 53.985],
    ["M9", 117.065, 57.985],
    ["M9", 120.065, 49.985],
    ["M9", 120.065, 53.985],
    ["M9", 120.065, 57.985],
    ["M9", 111.065, 199.985],
    ["M9", 111.065, 203.985],
    ["M9", 111.065, 207.985],
    ["M9", 114.065, 199.985],
    ["M9", 114.065, 203.985],
    ["M9", 114.065, 207.985],
    ["M9", 117.065, 199.985],
    ["M9", 117.065, 203.985],
    ["M9", 117.065, 207.985],
    ["M9", 120.065, 199.985],
    ["M9", 120.065, 203.985],
    ["M9", 120.065, 207.985],
    ["M9", 111.065, 349.985],
    ["M9", 111.065, 353.985],
    ["M9", 111.065, 357.985],
    ["M9", 114.065, 349.985],
    ["M9", 114.065, 353.985],
    ["M9", 114.065, 357.985],
    ["M9", 117.065, 349.985],
    ["M9", 117.065, 353.985],
    ["M9", 117.065, 357.985],
    ["M9", 120.065, 349.985],
    ["M9", 120.065, 353.985],
    ["M9", 120.065, 357.985],
    ["M9", 111.065, 399.985],
    ["M9", 111.065, 403.985],
    ["M9", 111.065, 407.985],
    ["M9", 114.065, 399.985],
    ["M9", 114.065, 403.985],
    ["M9", 114.065, 407.985],
    ["M9", 117.065, 399.985],
    ["M9", 117.065, 403.985],
    ["M9", 117.065, 407.985],
    ["M9", 120.065, 399.985],
    ["M9", 120.065, 403.985],
    ["M9", 120.065, 407.985],
    ["M9", 161.065, 49.985],
    ["M9", 161.065, 53.985],
    ["M9", 161.065, 57.985],
    ["M9", 164.065, 49.985],
    ["M9", 164.065, 53.985],
    ["M9", 164.065, 57.985],
    ["M9", 167.065, 49.985],
    ["M9", 167.065, 53.985],
    ["M9", 167.065, 57.985],
    ["M9", 170.065, 49.985],
    ["M9", 170.065, 53.985],
    ["M9", 170.065, 57.985],
    ["M9", 161.065, 199.985],
    ["M9", 161.065, 203.985],
    ["M9", 161.065, 207.985],
    ["M9", 164.065, 199.985],
    ["M9", 164.065, 203.985],
    ["M9", 164.065, 207.985],
    ["M9", 167.065, 199.985],
    ["M9", 167.065, 203.985],
    ["M9", 167.065, 207.985],
    ["M9", 170.065, 199.985],
    ["M9", 170.065, 203.985],
    ["M9", 170.065, 207.985],
    ["M9", 161.065, 349.985],
    ["M9", 161.065, 353.985],
    ["M9", 161.065, 357.985],
    ["M9", 164.065, 349.985],
    ["M9", 164.065, 353.985],
    ["M9", 164.065, 357.985],
    ["M9", 167.065, 349.985],
    ["M9", 167.065, 353.985],
    ["M9", 167.065, 357.985],
    ["M9", 170.065, 349.985],
    ["M9", 170.065, 353.985],
    ["M9", 170.065, 357.985],
    ["M9", 161.065, 399.985],
    ["M9", 161.065, 403.985],
    ["M9", 161.065, 407.985],
    ["M9", 164.065, 399.985],
    ["M9", 164.065, 403.985],
    ["M9", 164.065, 407.985],
    ["M9", 167.065, 399.985],
    ["M9", 167.065, 403.985],
    ["M9", 167.065, 407.985],
    ["M9", 170.065, 399.985],
    ["M9", 170.065, 403.985],
    ["M9", 170.065, 407.985],
    ["M9", 211.065, 49.985],
    ["M9", 211.065, 53.985],
    ["M9", 211.065, 57.985],
    ["M9", 214.065, 49.985],
    ["M9", 214.065, 53.985],
    ["M9", 214.065, 57.985],
    ["M9", 217.065, 49.985],
    ["M9", 217.065, 53.985],
    ["M9", 217.065, 57.985],
    ["M9", 220.065, 49.985],
    ["M9", 220.065, 53.985],
    ["M9", 220.065, 57.985],
    ["M9", 211.065, 99.985],
    ["M9", 211.065, 103.985],
    ["M9", 211.065, 107.985],
    ["M9", 214.065, 99.985],
    ["M9", 214.065, 103.985],
    ["M9", 214.065, 107.985],
    ["M9", 217.065, 99.985],
    ["M9", 217.065, 103.985],
    ["M9", 217.065, 107.985],
    ["M9", 220.065, 99.985],
    ["M9", 220.065, 103.985],
    ["M9", 220.065, 107.985],
    ["M9", 211.065, 149.985],
    ["M9", 211.065, 153.985],
    ["M9", 211.065, 157.985],
    ["M9", 214.065, 149.985],
    ["M9", 214.065, 153.985],
    ["M9", 214.065, 157.985],
    ["M9", 217.065, 149.985],
    ["M9", 217.065, 153.985],
    ["M9", 217.065, 157.985],
    ["M9", 220.065, 149.985],
    ["M9", 220.065, 153.985],
    ["M9", 220.065, 157.985],
    ["M9", 211.065, 199.985],
    ["M9", 211.065, 203.985],
    ["M9", 211.065, 207.985],
    ["M9", 214.065, 199.985],
    ["M9", 214.065, 203.985],
    ["M9", 214.065, 207.985],
    ["M9", 217.065, 199.985],
    ["M9", 217.065, 203.985],
    ["M9", 217.065, 207.985],
    ["M9", 220.065, 199.985],
    ["M9", 220.065, 203.985],
    ["M9", 220.065, 207.985],
    ["M9", 211.065, 249.985],
    ["M9", 211.065, 253.985],
    ["M9", 211.065, 257.985],
    ["M9", 214.065, 249.985],
    ["M9", 214.065, 253.985],
    ["M9", 214.065, 257.985],
    ["M9", 217.065, 249.985],
    ["M9", 217.065, 253.985],
    ["M9", 217.065, 257.985],
    ["M9", 220.065, 249.985],
    ["M9", 220.065, 253.985],
    ["M9", 220.065, 257.985],
    ["M9", 211.065, 299.985],
    ["M9", 211.065, 303.985],
    ["M9", 211.065, 307.985],
    ["M9", 214.065, 299.985],
    ["M9", 214.065, 303.985],
    ["M9", 214.065, 307.985],
    ["M9", 217.065, 299.985],
    ["M9", 217.065, 303.985],
    ["M9", 217.065, 307.985],
    ["M9", 220.065, 299.985],
    ["M9", 220.065, 303.985],
    ["M9", 220.065, 307.985],
    ["M9", 211.065, 349.985],
    ["M9", 211.065, 353.985],
    ["M9", 211.065, 357.985],
    ["M9", 214.065, 349.985],
    ["M9", 214.065, 353.985],
    ["M9", 214.065, 357.985],
    ["M9", 217.065, 349.985],
    ["M9", 217.065, 353.985],
    ["M9", 217.065, 357.985],
    ["M9", 220.065, 349.985],
    ["M9", 220.065, 353.985],
    ["M9", 220.065, 357.985],
    ["M9", 211.065, 399.985],
    ["M9", 211.065, 403.985],
    ["M9", 211.065, 407.985],
    ["M9", 214.065, 399.985],
    ["M9", 214.065, 403.985],
    ["M9", 214.065, 407.985],
    ["M9", 217.065, 399.985],
    ["M9", 217.065, 403.985],
    ["M9", 217.065, 407.985],
    ["M9", 220.065, 399.985],
    ["M9", 220.065, 403.985],
    ["M9", 220.065, 407.985],
    ["M9", 261.065, 49.985],
    ["M9", 261.065, 53.985],
    ["M9", 261.065, 57.985],
    ["M9", 264.065, 49.985],
    ["M9", 264.065, 53.985],
    ["M9", 264.065, 57.985],
    ["M9", 267.065, 49.985],
    ["M9", 267.065, 53.985],
    ["M9", 267.065, 57.985],
    ["M9", 270.065, 49.985],
    ["M9", 270.065, 53.985],
    ["M9", 270.065, 57.985],
    ["M9", 261.065, 199.985],
    ["M9", 261.065, 203.985],
    ["M9", 261.065, 207.985],
    ["M9", 264.065, 199.985],
    ["M9", 264.065, 203.985],
    ["M9", 264.065, 207.985],
    ["M9", 267.065, 199.985],
    ["M9", 267.065, 203.985],
    ["M9", 267.065, 207.985],
    ["M9", 270.065, 199.985],
    ["M9", 270.065, 203.985],
    ["M9", 270.065, 207.985],
    ["M9", 261.065, 349.985],
    ["M9", 261.065, 353.985],
    ["M9", 261.065, 357.985],
    ["M9", 264.065, 349.985],
    ["M9", 264.065, 353.985],
    ["M9", 264.065, 357.985],
    ["M9", 267.065, 349.985],
    ["M9", 267.065, 353.985],
    ["M9", 267.065, 357.985],
    ["M9", 270.065, 349.985],
    ["M9", 270.065, 353.985],
    ["M9", 270.065, 357.985],
    ["M9", 261.065, 399.985],
    ["M9", 261.065, 403.985],
    ["M9", 261.065, 407.985],
    ["M9", 264.065, 399.985],
    ["M9", 264.065, 403.985],
    ["M9", 264.065, 407.985],
    ["M9", 267.065, 399.985],
    ["M9", 267.065, 403.985],
    ["M9", 267.065, 407.985],
    ["M9", 270.065, 399.985],
    ["M9", 270.065, 403.985],
    ["M9", 270.065, 407.985],
    ["M9", 311.065, 49.985],
    ["M9", 311.065, 53.985],
    ["M9", 311.065, 57.985],
    ["M9", 314.065, 49.985],
    ["M9", 314.065, 53.985],
    ["M9", 314.065, 57.985],
    ["M9", 317.065, 49.985],
    ["M9", 317.065, 53.985],
    ["M9", 317.065, 57.985],
    ["M9", 320.065, 49.985],
    ["M9", 320.065, 53.985],
    ["M9", 320.065, 57.985],
    ["M9", 311.065, 199.985],
    ["M9", 311.065, 203.985],
    ["M9", 311.065, 207.985],
    ["M9", 314.065, 199.985],
    ["M9", 314.065, 203.985],
    ["M9", 314.065, 207.985],
    ["M9", 317.065, 199.985],
    ["M9", 317.065, 203.985],
    ["M9", 317.065, 207.985],
    ["M9", 320.065, 199.985],
    ["M9", 320.065, 203.985],
    ["M9", 320.065, 207.985],
    ["M9", 311.065, 349.985],
    ["M9", 311.065, 353.985],
    ["M9", 311.065, 357.985],
    ["M9", 314.065, 349.985],
    ["M9", 314.065, 353.985],
    ["M9", 314.065, 357.985],
    ["M9", 317.065, 349.985],
    ["M9", 317.065, 353.985],
    ["M9", 317.065, 357.985],
    ["M9", 320.065, 349.985],
    ["M9", 320.065, 353.985],
    ["M9", 320.065, 357.985],
    ["M9", 311.065, 399.985],
    ["M9", 311.065, 403.985],
    ["M9", 311.065, 407.985],
    ["M9", 314.065, 399.985],
    ["M9", 314.065, 403.985],
    ["M9", 314.065, 407.985],
    ["M9", 317.065, 399.985],
    ["M9", 317.065, 403.985],
    ["M9", 317.065, 407.985],
    ["M9", 320.065, 399.985],
    ["M9", 320.065, 403.985],
    ["M9", 320.065, 407.985],
    ["M9", 361.065, 49.985],
    ["M9", 361.065, 53.985],
    ["M9", 361.065, 57.985],
    ["M9", 364.065, 49.985],
    ["M9", 364.065, 53.985],
    ["M9", 364.065, 57.985],
    ["M9", 367.065, 49.985],
    ["M9", 367.065, 53.985],
    ["M9", 367.065, 57.985],
    ["M9", 370.065, 49.985],
    ["M9", 370.065, 53.985],
    ["M9", 370.065, 57.985],
    ["M9", 361.065, 99.985],
    ["M9", 361.065, 103.985],
    ["M9", 361.065, 107.985],
    ["M9", 364.065, 99.985],
    ["M9", 364.065, 103.985],
    ["M9", 364.065, 107.985],
    ["M9", 367.065, 99.985],
    ["M9", 367.065, 103.985],
    ["M9", 367.065, 107.985],
    ["M9", 370.065, 99.985],
    ["M9", 370.065, 103.985],
    ["M9", 370.065, 107.985],
    ["M9", 361.065, 149.985],
    ["M9", 361.065, 153.985],
    ["M9", 361.065, 157.985],
    ["M9", 364.065, 149.985],
    ["M9", 364.065, 153.985],
    ["M9", 364.065, 157.985],
    ["M9", 367.065, 149.985],
    ["M9", 367.065, 153.985],
    ["M9", 367.065, 157.985],
    ["M9", 370.065, 149.985],
    ["M9", 370.065, 153.985],
    ["M9", 370.065, 157.985],
    ["M9", 361.065, 199.985],
    ["M9", 361.065, 203.985],
    ["M9", 361.065, 207.985],
    ["M9", 364.065, 199.985],
    ["M9", 364.065, 203.985],
    ["M9", 364.065, 207.985],
    ["M9", 367.065, 199.985],
    ["M9", 367.065, 203.985],
    ["M9", 367.065, 207.985],
    ["M9", 370.065, 199.985],
    ["M9", 370.065, 203.985],
    ["M9", 370.065, 207.985],
    ["M9", 361.065, 249.985],
    ["M9", 361.065, 253.985],
    ["M9", 361.065, 257.985],
    ["M9", 364.065, 249.985],
    ["M9", 364.065, 253.985],
    ["M9", 364.065, 257.985],
    ["M9", 367.065, 249.985],
    ["M9", 367.065, 253.985],
    ["M9", 367.065, 257.985],
    ["M9", 370.065, 249.985],
    ["M9", 370.065, 253.985],
    ["M9", 370.065, 257.985],
    ["M9", 361.065, 299.985],
    ["M9", 361.065, 303.985],
    ["M9", 361.065, 307.985],
    ["M9", 364.065, 299.985],
    ["M9", 364.065, 303.985],
    ["M9", 364.065, 307.985],
    ["M9", 367.065, 299.985],
    ["M9", 367.065, 303.985],
    ["M9", 367.065, 307.985],
    ["M9", 370.065, 299.985],
    ["M9", 370.065, 303.985],
    ["M9", 370.065, 307.985],
    ["M9", 361.065, 349.985],
    ["M9", 361.065, 353.985],
    ["M9", 361.065, 357.985],
    ["M9", 364.065, 349.985],
    ["M9", 364.065, 353.985],
    ["M9", 364.065, 357.985],
    ["M9", 367.065, 349.985],
    ["M9", 367.065, 353.985],
    ["M9", 367.065, 357.985],
    ["M9", 370.065, 349.985],
    ["M9", 370.065, 353.985],
    ["M9", 370.065, 357.985],
    ["M9", 361.065, 399.985],
    ["M9", 361.065, 403.985],
    ["M9", 361.065, 407.985],
    ["M9", 364.065, 399.985],
    ["M9", 364.065, 403.985],
    ["M9", 364.065, 407.985],
    ["M9", 367.065, 399.985],
    ["M9", 367.065, 403.985],
    ["M9", 367.065, 407.985],
    ["M9", 370.065, 399.985],
    ["M9", 370.065, 403.985],
    ["M9", 370.065, 407.985],
]
sources.VDD_LANE = [
    ["M9", 111.065, 99.985],
    ["M9", 111.065, 103.985],
    ["M9", 111.065, 107.985],
    ["M9", 114.065, 99.985],
    ["M9", 114.065, 103.985],
    ["M9", 114.065, 107.985],
    ["M9", 117.065, 99.985],
    ["M9", 117.065, 103.985],
    ["M9", 117.065, 107.985],
    ["M9", 120.065, 99.985],
    ["M9", 120.065, 103.985],
    ["M9", 120.065, 107.985],
    ["M9", 111.065, 149.985],
    ["M9", 111.065, 153.985],
    ["M9", 111.065, 157.985],
    ["M9", 114.065, 149.985],
    ["M9", 114.065, 153.985],
    ["M9", 114.065, 157.985],
    ["M9", 117.065, 149.985],
    ["M9", 117.065, 153.985],
    ["M9", 117.065, 157.985],
    ["M9", 120.065, 149.985],
    ["M9", 120.065, 153.985],
    ["M9", 120.065, 157.985],
    ["M9", 111.065, 249.985],
    ["M9", 111.065, 253.985],
    ["M9", 111.065, 257.985],
    ["M9", 114.065, 249.985],
    ["M9", 114.065, 253.985],
    ["M9", 114.065, 257.985],
    ["M9", 117.065, 249.985],
    ["M9", 117.065, 253.985],
    ["M9", 117.065, 257.985],
    ["M9", 120.065, 249.985],
    ["M9", 120.065, 253.985],
    ["M9", 120.065, 257.985],
    ["M9", 111.065, 299.985],
    ["M9", 111.065, 303.985],
    ["M9", 111.065, 307.985],
    ["M9", 114.065, 299.985],
    ["M9", 114.065, 303.985],
    ["M9", 114.065, 307.985],
    ["M9", 117.065, 299.985],
    ["M9", 117.065, 303.985],
    ["M9", 117.065, 307.985],
    ["M9", 120.065, 299.985],
    ["M9", 120.065, 303.985],
    ["M9", 120.065, 307.985],
    ["M9", 161.065, 99.985],
    ["M9", 161.065, 103.985],
    ["M9", 161.065, 107.985],
    ["M9", 164.065, 99.985],
    ["M9", 164.065, 103.985],
    ["M9", 164.065, 107.985],
    ["M9", 167.065, 99.985],
    ["M9", 167.065, 103.985],
    ["M9", 167.065, 107.985],
    ["M9", 170.065, 99.985],
    ["M9", 170.065, 103.985],
    ["M9", 170.065, 107.985],
    ["M9", 161.065, 149.985],
    ["M9", 161.065, 153.985],
    ["M9", 161.065, 157.985],
    ["M9", 164.065, 149.985],
    ["M9", 164.065, 153.985],
    ["M9", 164.065, 157.985],
    ["M9", 167.065, 149.985],
    ["M9", 167.065, 153.985],
    ["M9", 167.065, 157.985],
    ["M9", 170.065, 149.985],
    ["M9", 170.065, 153.985],
    ["M9", 170.065, 157.985],
    ["M9", 161.065, 249.985],
    ["M9", 161.065, 253.985],
    ["M9", 161.065, 257.985],
    ["M9", 164.065, 249.985],
    ["M9", 164.065, 253.985],
    ["M9", 164.065, 257.985],
    ["M9", 167.065, 249.985],
    ["M9", 167.065, 253.985],
    ["M9", 167.065, 257.985],
    ["M9", 170.065, 249.985],
    ["M9", 170.065, 253.985],
    ["M9", 170.065, 257.985],
    ["M9", 161.065, 299.985],
    ["M9", 161.065, 303.985],
    ["M9", 161.065, 307.985],
    ["M9", 164.065, 299.985],
    ["M9", 164.065, 303.985],
    ["M9", 164.065, 307.985],
    ["M9", 167.065, 299.985],
    ["M9", 167.065, 303.985],
    ["M9", 167.065, 307.985],
    ["M9", 170.065, 299.985],
    ["M9", 170.065, 303.985],
    ["M9", 170.065, 307.985],
    ["M9", 261.065, 99.985],
    ["M9", 261.065, 103.985],
    ["M9", 261.065, 107.985],
    ["M9", 264.065, 99.985],
    ["M9", 264.065, 103.985],
    ["M9", 264.065, 107.985],
    ["M9", 267.065, 99.985],
    ["M9", 267.065, 103.985],
    ["M9", 267.065, 107.985],
    ["M9", 270.065, 99.985],
    ["M9", 270.065, 103.985],
    ["M9", 270.065, 107.985],
    ["M9", 261.065, 149.985],
    ["M9", 261.065, 153.985],
    ["M9", 261.065, 157.985],
    ["M9", 264.065, 149.985],
    ["M9", 264.065, 153.985],
    ["M9", 264.065, 157.985],
    ["M9", 267.065, 149.985],
    ["M9", 267.065, 153.985],
    ["M9", 267.065, 157.985],
    ["M9", 270.065, 149.985],
    ["M9", 270.065, 153.985],
    ["M9", 270.065, 157.985],
    ["M9", 261.065, 249.985],
    ["M9", 261.065, 253.985],
    ["M9", 261.065, 257.985],
    ["M9", 264.065, 249.985],
    ["M9", 264.065, 253.985],
    ["M9", 264.065, 257.985],
    ["M9", 267.065, 249.985],
    ["M9", 267.065, 253.985],
    ["M9", 267.065, 257.985],
    ["M9", 270.065, 249.985],
    ["M9", 270.065, 253.985],
    ["M9", 270.065, 257.985],
    ["M9", 261.065, 299.985],
    ["M9", 261.065, 303.985],
    ["M9", 261.065, 307.985],
    ["M9", 264.065, 299.985],
    ["M9", 264.065, 303.985],
    ["M9", 264.065, 307.985],
    ["M9", 267.065, 299.985],
    ["M9", 267.065, 303.985],
    ["M9", 267.065, 307.985],
    ["M9", 270.065, 299.985],
    ["M9", 270.065, 303.985],
    ["M9", 270.065, 307.985],
    ["M9", 311.065, 99.985],
    ["M9", 311.065, 103.985],
    ["M9", 311.065, 107.985],
    ["M9", 314.065, 99.985],
    ["M9", 314.065, 103.985],
    ["M9", 314.065, 107.985],
    ["M9", 317.065, 99.985],
    ["M9", 317.065, 103.985],
    ["M9", 317.065, 107.985],
    ["M9", 320.065, 99.985],
    ["M9", 320.065, 103.985],
    ["M9", 320.065, 107.985],
    ["M9", 311.065, 149.985],
    ["M9", 311.065, 153.985],
    ["M9", 311.065, 157.985],
    ["M9", 314.065, 149.985],
    ["M9", 314.065, 153.985],
    ["M9", 314.065, 157.985],
    ["M9", 317.065, 149.985],
    ["M9", 317.065, 153.985],
    ["M9", 317.065, 157.985],
    ["M9", 320.065, 149.985],
    ["M9", 320.065, 153.985],
    ["M9", 320.065, 157.985],
    ["M9", 311.065, 249.985],
    ["M9", 311.065, 253.985],
    ["M9", 311.065, 257.985],
    ["M9", 314.065, 249.985],
    ["M9", 314.065, 253.985],
    ["M9", 314.065, 257.985],
    ["M9", 317.065, 249.985],
    ["M9", 317.065, 253.985],
    ["M9", 317.065, 257.985],
    ["M9", 320.065, 249.985],
    ["M9", 320.065, 253.985],
    ["M9", 320.065, 257.985],
    ["M9", 311.065, 299.985],
    ["M9", 311.065, 303.985],
    ["M9", 311.065, 307.985],
    ["M9", 314.065, 299.985],
    ["M9", 314.065, 303.985],
    ["M9", 314.065, 307.985],
    ["M9", 317.065, 299.985],
    ["M9", 317.065, 303.985],
    ["M9", 317.065, 307.985],
    ["M9", 320.065, 299.985],
    ["M9", 320.065, 303.985],
    ["M9", 320.065, 307.985],
]
sources.VSS = [
    ["M9", 23.565, 24.985],
    ["M9", 23.565, 28.985],
    ["M9", 23.565, 32.985],
    ["M9", 26.565, 24.985],
    ["M9", 26.565, 28.985],
    ["M9", 26.565, 32.985],
    ["M9", 29.565, 24.985],
    ["M9", 29.565, 28.985],
    ["M9", 29.565, 32.985],
    ["M9", 32.565, 24.985],
    ["M9", 32.565, 28.985],
    ["M9", 32.565, 32.985],
    ["M9", 23.565, 74.985],
    ["M9", 23.565, 78.985],
    ["M9", 23.565, 82.985],
    ["M9", 26.565, 74.985],
    ["M9", 26.565, 78.985],
    ["M9", 26.565, 82.985],
    ["M9", 29.565, 74.985],
    ["M9", 29.565, 78.985],
    ["M9", 29.565, 82.985],
    ["M9", 32.565, 74.985],
    ["M9", 32.565, 78.985],
    ["M9", 32.565, 82.985],
    ["M9", 23.565, 124.985],
    ["M9", 23.565, 128.985],
    ["M9", 23.565, 132.985],
    ["M9", 26.565, 124.985],
    ["M9", 26.565, 128.985],
    ["M9", 26.565, 132.985],
    ["M9", 29.565, 124.985],
    ["M9", 29.565, 128.985],
    ["M9", 29.565, 132.985],
    ["M9", 32.565, 124.985],
    ["M9", 32.565, 128.985],
    ["M9", 32.565, 132.985],
    ["M9", 23.565, 174.985],
    ["M9", 23.565, 178.985],
    ["M9", 23.565, 182.985],
    ["M9", 26.565, 174.985],
    ["M9", 26.565, 178.985],
    ["M9", 26.565, 182.985],
    ["M9", 29.565, 174.985],
    ["M9", 29.565, 178.985],
    ["M9", 29.565, 182.985],
    ["M9", 32.565, 174.985],
    ["M9", 32.565, 178.985],
    ["M9", 32.565, 182.985],
    ["M9", 23.565, 224.985],
    ["M9", 23.565, 228.985],
    ["M9", 23.565, 232.985],
    ["M9", 26.565, 224.985],
    ["M9", 26.565, 228.985],
    ["M9", 26.565, 232.985],
    ["M9", 29.565, 224.985],
    ["M9", 29.565, 228.985],
    ["M9", 29.565, 232.985],
    ["M9", 32.565, 224.985],
    ["M9", 32.565, 228.985],
    ["M9", 32.565, 232.985],
    ["M9", 23.565, 274.985],
    ["M9", 23.565, 278.985],
    ["M9", 23.565, 282.985],
    ["M9", 26.565, 274.985],
    ["M9", 26.565, 278.985],
    ["M9", 26.565, 282.985],
    ["M9", 29.565, 274.985],
    ["M9", 29.565, 278.985],
    ["M9", 29.565, 282.985],
    ["M9", 32.565, 274.985],
    ["M9", 32.565, 278.985],
    ["M9", 32.565, 282.985],
    ["M9", 23.565, 324.985],
    ["M9", 23.565, 328.985],
    ["M9", 23.565, 332.985],
    ["M9", 26.565, 324.985],
    ["M9", 26.565, 328.985],
    ["M9", 26.565, 332.985],
    ["M9", 29.565, 324.985],
    ["M9", 29.565, 328.985],
    ["M9", 29.565, 332.985],
    ["M9", 32.565, 324.985],
    ["M9", 32.565, 328.985],
    ["M9", 32.565, 332.985],
    ["M9", 23.565, 374.985],
    ["M9", 23.565, 378.985],
    ["M9", 23.565, 382.985],
    ["M9", 26.565, 374.985],
    ["M9", 26.565, 378.985],
    ["M9", 26.565, 382.985],
    ["M9", 29.565, 374.985],
    ["M9", 29.565, 378.985],
    ["M9", 29.565, 382.985],
    ["M9", 32.565, 374.985],
    ["M9", 32.565, 378.985],
    ["M9", 32.565, 382.985],
    ["M9", 73.565, 24.985],
    ["M9", 73.565, 28.985],
    ["M9", 73.565, 32.985],
    ["M9", 76.565, 24.985],
    ["M9", 76.565, 28.985],
    ["M9", 76.565, 32.985],
    ["M9", 79.565, 24.985],
    ["M9", 79.565, 28.985],
    ["M9", 79.565, 32.985],
    ["M9", 82.565, 24.985],
    ["M9", 82.565, 28.985],
    ["M9", 82.565, 32.985],
    ["M9", 73.565, 74.985],
    ["M9", 73.565, 78.985],
    ["M9", 73.565, 82.985],
    ["M9", 76.565, 74.985],
    ["M9", 76.565, 78.985],
    ["M9", 76.565, 82.985],
    ["M9", 79.565, 74.985],
    ["M9", 79.565, 78.985],
    ["M9", 79.565, 82.985],
    ["M9", 82.565, 74.985],
    ["M9", 82.565, 78.985],
    ["M9", 82.565, 82.985],
    ["M9", 73.565, 124.985],
    ["M9", 73.565, 128.985],
    ["M9", 73.565, 132.985],
    ["M9", 76.565, 124.985],
    ["M9", 76.565, 128.985],
    ["M9", 76.565, 132.985],
    ["M9", 79.565, 124.985],
    ["M9", 79.565, 128.985],
    ["M9", 79.565, 132.985],
    ["M9", 82.565, 124.985],
    ["M9", 82.565, 128.985],
    ["M9", 82.565, 132.985],
    ["M9", 73.565, 174.985],
    ["M9", 73.565, 178.985],
    ["M9", 73.565, 182.985],
    ["M9", 76.565, 174.985],
    ["M9", 76.565, 178.985],
    ["M9", 76.565, 182.985],
    ["M9", 79.565, 174.985],
    ["M9", 79.565, 178.985],
    ["M9", 79.565, 182.985],
    ["M9", 82.565, 174.985],
    ["M9", 82.565, 178.985],
    ["M9", 82.565, 182.985],
    ["M9", 73.565, 224.985],
    ["M9", 73.565, 228.985],
    ["M9", 73.565, 232.985],
    ["M9", 76.565, 224.985],
    ["M9", 76.565, 228.985],
    ["M9", 76.565, 232.985],
    ["M9", 79.565, 224.985],
    ["M9", 79.565, 228.985],
    ["M9", 79.565, 232.985],
    ["M9", 82.565, 224.985],
    ["M9", 82.565, 228.985],
    ["M9", 82.565, 232.985],
    ["M9", 73.565, 274.985],
    ["M9", 73.565, 278.985],
    ["M9", 73.565, 282.985],
    ["M9", 76.565, 274.985],
    ["M9", 76.565, 278.985],
    ["M9", 76.565, 282.985],
    ["M9", 79.565, 274.985],
    ["M9", 79.565, 278.985],
    ["M9", 79.565, 282.985],
    ["M9", 82.565, 274.985],
    ["M9", 82.565, 278.985],
    ["M9", 82.565, 282.985],
    ["M9", 73.565, 324.985],
    ["M9", 73.565, 328.985],
    ["M9", 73.565, 332.985],
    ["M9", 76.565, 324.985],
    ["M9", 76.565, 328.985],
    ["M9", 76.565, 332.985],
    ["M9", 79.565, 324.985],
    ["M9", 79.565, 328.985],
    ["M9", 79.565, 332.985],
    ["M9", 82.565, 324.985],
    ["M9", 82.565, 328.985],
    ["M9", 82.565, 332.985],
    ["M9", 73.565, 374.985],
    ["M9", 73.565, 378.985],
    ["M9", 73.565, 382.985],
    ["M9", 76.565, 374.985],
    ["M9", 76.565, 378.985],
    ["M9", 76.565, 382.985],
    ["M9", 79.565, 374.985],
    ["M9", 79.565, 378.985],
    ["M9", 79.565, 382.985],
    ["M9", 82.565, 374.985],
    ["M9", 82.565, 378.985],
    ["M9", 82.565, 382.985],
    ["M9", 123.565, 24.985],
    ["M9", 123.565, 28.985],
    ["M9", 123.565, 32.985],
    ["M9", 126.565, 24.985],
    ["M9", 126.565, 28.985],
    ["M9", 126.565, 32.985],
    ["M9", 129.565, 24.985],
    ["M9", 129.565, 28.985],
    ["M9", 129.565, 32.985],
    ["M9", 132.565, 24.985],
    ["M9", 132.565, 28.985],
    ["M9", 132.565, 32.985],
    ["M9", 123.565, 74.985],
    ["M9", 123.565, 78.985],
    ["M9", 123.565, 82.985],
    ["M9", 126.565, 74.985],
    ["M9", 126.565, 78.985],
    ["M9", 126.565, 82.985],
    ["M9", 129.565, 74.985],
    ["M9", 129.565, 78.985],
    ["M9", 129.565, 82.985],
    ["M9", 132.565, 74.985],
    ["M9", 132.565, 78.985],
    ["M9", 132.565, 82.985],
    ["M9", 123.565, 124.985],
    ["M9", 123.565, 128.985],
    ["M9", 123.565, 132.985],
    ["M9", 126.565, 124.985],
    ["M9", 126.565, 128.985],
    ["M9", 126.565, 132.985],
    ["M9", 129.565, 124.985],
    ["M9", 129.565, 128.985],
    ["M9", 129.565, 132.985],
    ["M9", 132.565, 124.985],
    ["M9", 132.565, 128.985],
    ["M9", 132.565, 132.985],
    ["M9", 123.565, 174.985],
    ["M9", 123.565, 178.985],
    ["M9", 123.565, 182.985],
    ["M9", 126.565, 174.985],
    ["M9", 126.565, 178.985],
    ["M9", 126.565, 182.985],
    ["M9", 129.565, 174.985],
    ["M9", 129.565, 178.985],
    ["M9", 129.565, 182.985],
    ["M9", 132.565, 174.985],
    ["M9", 132.565, 178.985],
    ["M9", 132.565, 182.985],
    ["M9", 123.565, 224.985],
    ["M9", 123.565, 228.985],
    ["M9", 123.565, 232.985],
    ["M9", 126.565, 224.985],
    ["M9", 126.565, 228.985],
    ["M9", 126.565, 232.985],
    ["M9", 129.565, 224.985],
    ["M9", 129.565, 228.985],
    ["M9", 129.565, 232.985],
    ["M9", 132.565, 224.985],
    ["M9", 132.565, 228.985],
    ["M9", 132.565, 232.985],
    ["M9", 123.565, 274.985],
    ["M9", 123.565, 278.985],
    ["M9", 123.565, 282.985],
    ["M9", 126.565, 274.985],
    ["M9", 126.565, 278.985],
    ["M9", 126.565, 282.985],
    ["M9", 129.565, 274.985],
    ["M9", 129.565, 278.985],
    ["M9", 129.565, 282.985],
    ["M9", 132.565, 274.985],
    ["M9", 132.565, 278.985],
    ["M9", 132.565, 282.985],
    ["M9", 123.565, 324.985],
    ["M9", 123.565, 328.985],
    ["M9", 123.565, 332.985],
    ["M9", 126.565, 324.985],
    ["M9", 126.565, 328.985],
    ["M9", 126.565, 332.985],
    ["M9", 129.565, 324.985],
    ["M9", 129.565, 328.985],
    ["M9", 129.565, 332.985],
    ["M9", 132.565, 324.985],
    ["M9", 132.565, 328.985],
    ["M9", 132.565, 332.985],
    ["M9", 123.565, 374.985],
    ["M9", 123.565, 378.985],
    ["M9", 123.565, 382.985],
    ["M9", 126.565, 374.985],
    ["M9", 126.565, 378.985],
    ["M9", 126.565, 382.985],
    ["M9", 129.565, 374.985],
    ["M9", 129.565, 378.985],
    ["M9", 129.565, 382.985],
    ["M9", 132.565, 374.985],
    ["M9", 132.565, 378.985],
    ["M9", 132.565, 382.985],
    ["M9", 173.565, 24.985],
    ["M9", 173.565, 28.985],
    ["M9", 173.565, 32.985],
    ["M9", 176.565, 24.985],
    ["M9", 176.565, 28.985],
    ["M9", 176.565, 32.985],
    ["M9", 179.565, 24.985],
    ["M9", 179.565, 28.985],
    ["M9", 179.565, 32.985],
    ["M9", 182.565, 24.985],
    ["M9", 182.565, 28.985],
    ["M9", 182.565, 32.985],
    ["M9", 173.565, 74.985],
    ["M9", 173.565, 78.985],
    ["M9", 173.565, 82.985],
    ["M9", 176.565, 74.985],
    ["M9", 176.565, 78.985],
    ["M9", 176.565, 82.985],
    ["M9", 179.565, 74.985],
    ["M9", 179.565, 78.985],
    ["M9", 179.565, 82.985],
    ["M9", 182.565, 74.985],
    ["M9", 182.565, 78.985],
    ["M9", 182.565, 82.985],
    ["M9", 173.565, 124.985],
    ["M9", 173.565, 128.985],
    ["M9", 173.565, 132.985],
    ["M9", 176.565, 124.985],
    ["M9", 176.565, 128.985],
    ["M9", 176.565, 132.985],
    ["M9", 179.565, 124.985],
    ["M9", 179.565, 128.985],
    ["M9", 179.565, 132.985],
    ["M9", 182.565, 124.985],
    ["M9", 182.565, 128.985],
    ["M9", 182.565, 132.985],
    ["M9", 173.565, 174.985],
    ["M9", 173.565, 178.985],
    ["M9", 173.565, 182.985],
    ["M9", 176.565, 174.985],
    ["M9", 176.565, 178.985],
    ["M9", 176.565, 182.985],
    ["M9", 179.565, 174.985],
    ["M9", 179.565, 178.985],
    ["M9", 179.565, 182.985],
    ["M9", 182.565, 174.985],
    ["M9", 182.565, 178.985],
    ["M9", 182.565, 182.985],
    ["M9", 173.565, 224.985],
    ["M9", 173.565, 228.985],
    ["M9", 173.565, 232.985],
    ["M9", 176.565, 224.985],
    ["M9", 176.565, 228.985],
    ["M9", 176.565, 232.985],
    ["M9", 179.565, 224.985],
    ["M9", 179.565, 228.985],
    ["M9", 179.565, 232.985],
    ["M9", 182.565, 224.985],
    ["M9", 182.565, 228.985],
    ["M9", 182.565, 232.985],
    ["M9", 173.565, 274.985],
    ["M9", 173.565, 278.985],
    ["M9", 173.565, 282.985],
    ["M9", 176.565, 274.985],
    ["M9", 176.565, 278.985],
    ["M9", 176.565, 282.985],
    ["M9", 179.565, 274.985],
    ["M9", 179.565, 278.985],
    ["M9", 179.565, 282.985],
    ["M9", 182.565, 274.985],
    ["M9", 182.565, 278.985],
    ["M9", 182.565, 282.985],
    ["M9", 173.565, 324.985],
    ["M9", 173.565, 328.985],
    ["M9", 173.565, 332.985],
    ["M9", 176.565, 324.985],
    ["M9", 176.565, 328.985],
    ["M9", 176.565, 332.985],
    ["M9", 179.565, 324.985],
    ["M9", 179.565, 328.985],
    ["M9", 179.565, 332.985],
    ["M9", 182.565, 324.985],
    ["M9", 182.565, 328.985],
    ["M9", 182.565, 332.985],
    ["M9", 173.565, 374.985],
    ["M9", 173.565, 378.985],
    ["M9", 173.565, 382.985],
    ["M9", 176.565, 374.985],
    ["M9", 176.565, 378.985],
    ["M9", 176.565, 382.985],
    ["M9", 179.565, 374.985],
    ["M9", 179.565, 378.985],
    ["M9", 179.565, 382.985],
    ["M9", 182.565, 374.985],
    ["M9", 182.565, 378.985],
    ["M9", 182.565, 382.985],
    ["M9", 223.565, 24.985],
    ["M9", 223.565, 28.985],
    ["M9", 223.565, 32.985],
    ["M9", 226.565, 24.985],
    ["M9", 226.565, 28.985],
    ["M9", 226.565, 32.985],
    ["M9", 229.565, 24.985],
    ["M9", 229.565, 28.985],
    ["M9", 229.565, 32.985],
    ["M9", 232.565, 24.985],
    ["M9", 232.565, 28.985],
    ["M9", 232.565, 32.985],
    ["M9", 223.565, 74.985],
    ["M9", 223.565, 78.985],
    ["M9", 223.565, 82.985],
    ["M9", 226.565, 74.985],
    ["M9", 226.565, 78.985],
    ["M9", 226.565, 82.985],
    ["M9", 229.565, 74.985],
    ["M9", 229.565, 78.985],
    ["M9", 229.565, 82.985],
    ["M9", 232.565, 74.985],
    ["M9", 232.565, 78.985],
    ["M9", 232.565, 82.985],
    ["M9", 223.565, 124.985],
    ["M9", 223.565, 128.985],
    ["M9", 223.565, 132.985],
    ["M9", 226.565, 124.985],
    ["M9", 226.565, 128.985],
    ["M9", 226.565, 132.985],
    ["M9", 229.565, 124.985],
    ["M9", 229.565, 128.985],
    ["M9", 229.565, 132.985],
    ["M9", 232.565, 124.985],
    ["M9", 232.565, 128.985],
    ["M9", 232.565, 132.985],
    ["M9", 223.565, 174.985],
    ["M9", 223.565, 178.985],
    ["M9", 223.565, 182.985],
    ["M9", 226.565, 174.985],
    ["M9", 226.565, 178.985],
    ["M9", 226.565, 182.985],
    ["M9", 229.565, 174.985],
    ["M9", 229.565, 178.985],
    ["M9", 229.565, 182.985],
    ["M9", 232.565, 174.985],
    ["M9", 232.565, 178.985],
    ["M9", 232.565, 182.985],
    ["M9", 223.565, 224.985],
    ["M9", 223.565, 228.985],
    ["M9", 223.565, 232.985],
    ["M9", 226.565, 224.985],
    ["M9", 226.565, 228.985],
    ["M9", 226.565, 232.985],
    ["M9", 229.565, 224.985],
    ["M9", 229.565, 228.985],
    ["M9", 229.565, 232.985],
    ["M9", 232.565, 224.985],
    ["M9", 232.565, 228.985],
    ["M9", 232.565, 232.985],
    ["M9", 223.565, 274.985],
    ["M9", 223.565, 278.985],
    ["M9", 223.565, 282.985],
    ["M9", 226.565, 274.985],
    ["M9", 226.565, 278.985],
    ["M9", 226.565, 282.985],
    ["M9", 229.565, 274.985],
    ["M9", 229.565, 278.985],
    ["M9", 229.565, 282.985],
    ["M9", 232.565, 274.985],
    ["M9", 232.565, 278.985],
    ["M9", 232.565, 282.985],
    ["M9", 223.565, 324.985],
    ["M9", 223.565, 328.985],
    ["M9", 223.565, 332.985],
    ["M9", 226.565, 324.985],
    ["M9", 226.565, 328.985],
    ["M9", 226.565, 332.985],
    ["M9", 229.565, 324.985],
    ["M9", 229.565, 328.985],
    ["M9", 229.565, 332.985],
    ["M9", 232.565, 324.985],
    ["M9", 232.565, 328.985],
    ["M9", 232.565, 332.985],
    ["M9", 223.565, 374.985],
    ["M9", 223.565, 378.985],
    ["M9", 223.565, 382.985],
    ["M9", 226.565, 374.985],
    ["M9", 226.565, 378.985],
    ["M9", 226.565, 382.985],
    ["M9", 229.565, 374.985],
    ["M9", 229.565, 378.985],
    ["M9", 229.565, 382.985],
    ["M9", 232.565, 374.985],
    ["M9", 232.565, 378.985],
    ["M9", 232.565, 382.985],
    ["M9", 273.565, 24.985],
    ["M9", 273.565, 28.985],
    ["M9", 273.565, 32.985],
    ["M9", 276.565, 24.985],
    ["M9", 276.565, 28.985],
    ["M9", 276.565, 32.985],
    ["M9", 279.565, 24.985],
    ["M9", 279.565, 28.985],
    ["M9", 279.565, 32.985],
    ["M9", 282.565, 24.985],
    ["M9", 282.565, 28.985],
    ["M9", 282.565, 32.985],
    ["M9", 273.565, 74.985],
    ["M9", 273.565, 78.985],
    ["M9", 273.565, 82.985],
    ["M9", 276.565, 74.985],
    ["M9", 276.565, 78.985],
    ["M9", 276.565, 82.985],
    ["M9", 279.565, 74.985],
    ["M9", 279.565, 78.985],
    ["M9", 279.565, 82.985],
    ["M9", 282.565, 74.985],
    ["M9", 282.565, 78.985],
    ["M9", 282.565, 82.985],
    ["M9", 273.565, 124.985],
    ["M9", 273.565, 128.985],
    ["M9", 273.565, 132.985],
    ["M9", 276.565, 124.985],
    ["M9", 276.565, 128.985],
    ["M9", 276.565, 132.985],
    ["M9", 279.565, 124.985],
    ["M9", 279.565, 128.985],
    ["M9", 279.565, 132.985],
    ["M9", 282.565, 124.985],
    ["M9", 282.565, 128.985],
    ["M9", 282.565, 132.985],
    ["M9", 273.565, 174.985],
    ["M9", 273.565, 178.985],
    ["M9", 273.565, 182.985],
    ["M9", 276.565, 174.985],
    ["M9", 276.565, 178.985],
    ["M9", 276.565, 182.985],
    ["M9", 279.565, 174.985],
    ["M9", 279.565, 178.985],
    ["M9", 279.565, 182.985],
    ["M9", 282.565, 174.985],
    ["M9", 282.565, 178.985],
    ["M9", 282.565, 182.985],
    ["M9", 273.565, 224.985],
    ["M9", 273.565, 228.985],
    ["M9", 273.565, 232.985],
    ["M9", 276.565, 224.985],
    ["M9", 276.565, 228.985],
    ["M9", 276.565, 232.985],
    ["M9", 279.565, 224.985],
    ["M9", 279.565, 228.985],
    ["M9", 279.565, 232.985],
    ["M9", 282.565, 224.985],
    ["M9", 282.565, 228.985],
    ["M9", 282.565, 232.985],
    ["M9", 273.565, 274.985],
    ["M9", 273.565, 278.985],
    ["M9", 273.565, 282.985],
    ["M9", 276.565, 274.985],
    ["M9", 276.565, 278.985],
    ["M9", 276.565, 282.985],
    ["M9", 279.565, 274.985],
    ["M9", 279.565, 278.985],
    ["M9", 279.565, 282.985],
    ["M9", 282.565, 274.985],
    ["M9", 282.565, 278.985],
    ["M9", 282.565, 282.985],
    ["M9", 273.565, 324.985],
    ["M9", 273.565, 328.985],
    ["M9", 273.565, 332.985],
    ["M9", 276.565, 324.985],
    ["M9", 276.565, 328.985],
    ["M9", 276.565, 332.985],
    ["M9", 279.565, 324.985],
    ["M9", 279.565, 328.985],
    ["M9", 279.565, 332.985],
    ["M9", 282.565, 324.985],
    ["M9", 282.565, 328.985],
    ["M9", 282.565, 332.985],
    ["M9", 273.565, 374.985],
    ["M9", 273.565, 378.985],
    ["M9", 273.565, 382.985],
    ["M9", 276.565, 374.985],
    ["M9", 276.565, 378.985],
    ["M9", 276.565, 382.985],
    ["M9", 279.565, 374.985],
    ["M9", 279.565, 378.985],
    ["M9", 279.565, 382.985],
    ["M9", 282.565, 374.985],
    ["M9", 282.565, 378.985],
    ["M9", 282.565, 382.985],
    ["M9", 323.565, 24.985],
    ["M9", 323.565, 28.985],
    ["M9", 323.565, 32.985],
    ["M9", 326.565, 24.985],
    ["M9", 326.565, 28.985],
    ["M9", 326.565, 32.985],
    ["M9", 329.565, 24.985],
    ["M9", 329.565, 28.985],
    ["M9", 329.565, 32.985],
    ["M9", 332.565, 24.985],
    ["M9", 332.565, 28.985],
    ["M9", 332.565, 32.985],
    ["M9", 323.565, 74.985],
    ["M9", 323.565, 78.985],
    ["M9", 323.565, 82.985],
    ["M9", 326.565, 74.985],
    ["M9", 326.565, 78.985],
    ["M9", 326.565, 82.985],
    ["M9", 329.565, 74.985],
    ["M9", 329.565, 78.985],
    ["M9", 329.565, 82.985],
    ["M9", 332.565, 74.985],
    ["M9", 332.565, 78.985],
    ["M9", 332.565, 82.985],
    ["M9", 323.565, 124.985],
    ["M9", 323.565, 128.985],
    ["M9", 323.565, 132.985],
    ["M9", 326.565, 124.985],
    ["M9", 326.565, 128.985],
    ["M9", 326.565, 132.985],
    ["M9", 329.565, 124.985],
    ["M9", 329.565, 128.985],
    ["M9", 329.565, 132.985],
    ["M9", 332.565, 124.985],
    ["M9", 332.565, 128.985],
    ["M9", 332.565, 132.985],
    ["M9", 323.565, 174.985],
    ["M9", 323.565, 178.985],
    ["M9", 323.565, 182.985],
    ["M9", 326.565, 174.985],
    ["M9", 326.565, 178.985],
    ["M9", 326.565, 182.985],
    ["M9", 329.565, 174.985],
    ["M9", 329.565, 178.985],
    ["M9", 329.565, 182.985],
    ["M9", 332.565, 174.985],
    ["M9", 332.565, 178.985],
    ["M9", 332.565, 182.985],
    ["M9", 323.565, 224.985],
    ["M9", 323.565, 228.985],
    ["M9", 323.565, 232.985],
    ["M9", 326.565, 224.985],
    ["M9", 326.565, 228.985],
    ["M9", 326.565, 232.985],
    ["M9", 329.565, 224.985],
    ["M9", 329.565, 228.985],
    ["M9", 329.565, 232.985],
    ["M9", 332.565, 224.985],
    ["M9", 332.565, 228.985],
    ["M9", 332.565, 232.985],
    ["M9", 323.565, 274.985],
    ["M9", 323.565, 278.985],
    ["M9", 323.565, 282.985],
    ["M9", 326.565, 274.985],
    ["M9", 326.565, 278.985],
    ["M9", 326.565, 282.985],
    ["M9", 329.565, 274.985],
    ["M9", 329.565, 278.985],
    ["M9", 329.565, 282.985],
    ["M9", 332.565, 274.985],
    ["M9", 332.565, 278.985],
    ["M9", 332.565, 282.985],
    ["M9", 323.565, 324.985],
    ["M9", 323.565, 328.985],
    ["M9", 323.565, 332.985],
    ["M9", 326.565, 324.985],
    ["M9", 326.565, 328.985],
    ["M9", 326.565, 332.985],
    ["M9", 329.565, 324.985],
    ["M9", 329.565, 328.985],
    ["M9", 329.565, 332.985],
    ["M9", 332.565, 324.985],
    ["M9", 332.565, 328.985],
    ["M9", 332.565, 332.985],
    ["M9", 323.565, 374.985],
    ["M9", 323.565, 378.985],
    ["M9", 323.565, 382.985],
    ["M9", 326.565, 374.985],
    ["M9", 326.565, 378.985],
    ["M9", 326.565, 382.985],
    ["M9", 329.565, 374.985],
    ["M9", 329.565, 378.985],
    ["M9", 329.565, 382.985],
    ["M9", 332.565, 374.985],
    ["M9", 332.565, 378.985],
    ["M9", 332.565, 382.985],
    ["M9", 373.565, 24.985],
    ["M9", 373.565, 28.985],
    ["M9", 373.565, 32.985],
    ["M9", 376.565, 24.985],
    ["M9", 376.565, 28.985],
    ["M9", 376.565, 32.985],
    ["M9", 379.565, 24.985],
    ["M9", 379.565, 28.985],
    ["M9", 379.565, 32.985],
    ["M9", 382.565, 24.985],
    ["M9", 382.565, 28.985],
    ["M9", 382.565, 32.985],
    ["M9", 373.565, 74.985],
    ["M9", 373.565, 78.985],
    ["M9", 373.565, 82.985],
    ["M9", 376.565, 74.985],
    ["M9", 376.565, 78.985],
    ["M9", 376.565, 82.985],
    ["M9", 379.565, 74.985],
    ["M9", 379.565, 78.985],
    ["M9", 379.565, 82.985],
    ["M9", 382.565, 74.985],
    ["M9", 382.565, 78.985],
    ["M9", 382.565, 82.985],
    ["M9", 373.565, 124.985],
    ["M9", 373.565, 128.985],
    ["M9", 373.565, 132.985],
    ["M9", 376.565, 124.985],
    ["M9", 376.565, 128.985],
    ["M9", 376.565, 132.985],
    ["M9", 379.565, 124.985],
    ["M9", 379.565, 128.985],
    ["M9", 379.565, 132.985],
    ["M9", 382.565, 124.985],
    ["M9", 382.565, 128.985],
    ["M9", 382.565, 132.985],
    ["M9", 373.565, 174.985],
    ["M9", 373.565, 178.985],
    ["M9", 373.565, 182.985],
    ["M9", 376.565, 174.985],
    ["M9", 376.565, 178.985],
    ["M9", 376.565, 182.985],
    ["M9", 379.565, 174.985],
    ["M9", 379.565, 178.985],
    ["M9", 379.565, 182.985],
    ["M9", 382.565, 174.985],
    ["M9", 382.565, 178.985],
    ["M9", 382.565, 182.985],
    ["M9", 373.565, 224.985],
    ["M9", 373.565, 228.985],
    ["M9", 373.565, 232.985],
    ["M9", 376.565, 224.985],
    ["M9", 376.565, 228.985],
    ["M9", 376.565, 232.985],
    ["M9", 379.565, 224.985],
    ["M9", 379.565, 228.985],
    ["M9", 379.565, 232.985],
    ["M9", 382.565, 224.985],
    ["M9", 382.565, 228.985],
    ["M9", 382.565, 232.985],
    ["M9", 373.565, 274.985],
    ["M9", 373.565, 278.985],
    ["M9", 373.565, 282.985],
    ["M9", 376.565, 274.985],
    ["M9", 376.565, 278.985],
    ["M9", 376.565, 282.985],
    ["M9", 379.565, 274.985],
    ["M9", 379.565, 278.985],
    ["M9", 379.565, 282.985],
    ["M9", 382.565, 274.985],
    ["M9", 382.565, 278.985],
    ["M9", 382.565, 282.985],
    ["M9", 373.565, 324.985],
    ["M9", 373.565, 328.985],
    ["M9", 373.565, 332.985],
    ["M9", 376.565, 324.985],
    ["M9", 376.565, 328.985],
    ["M9", 376.565, 332.985],
    ["M9", 379.565, 324.985],
    ["M9", 379.565, 328.985],
    ["M9", 379.565, 332.985],
    ["M9", 382.565, 324.985],
    ["M9", 382.565, 328.985],
    ["M9", 382.565, 332.985],
    ["M9", 373.565, 374.985],
    ["M9", 373.565, 378.985],
    ["M9", 373.565, 382.985],
    ["M9", 376.565, 374.985],
    ["M9", 376.565, 378.985],
    ["M9", 376.565, 382.985],
    ["M9", 379.565, 374.985],
    ["M9", 379.565, 378.985],
    ["M9", 379.565, 382.985],
    ["M9", 382.565, 374.985],
    ["M9", 382.565, 378.985],
    ["M9", 382.565, 382.985],
]
