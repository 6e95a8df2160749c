# sha256 of release 1.1's final layouts and the lane's views (make_signoff_02, commit 20fee7f), relative to the build folder
225de4dba123009dc0ff241921066e336fc3e3a7dde07cab4559f9dc4c06b959  lane/final.def
d1381b4c9984f09a418d583646108ce59d324c36fa5a2c89a3597a4436684534  lane/final.gds
2a71214c9a872a48bc191a5085c1c4a44b1397e54baffecad40b18c77d9bb63c  lane/asq_lane.lef
01fdf14425a1f0531b9bb84d7024adb0e5444fd6209a4ef234102e3990bc3ce3  lane/asq_lane_slow.lib
b74bf125b519907836daf748f3521baf2a92ff3e1b0d876630a02a730878269f  lane/asq_lane_typical.lib
09d43804a95ad4442b85da71086914d4f19c4e719abd42303bab05d88c3c5156  lane/asq_lane_fast.lib
62e33604765aea453cefafb347a0a3a6177f9b48e8aeefd46f6044a9189d5bd4  top/final.def
64ad621e313dd158fbd09fc76acfd0c6f56d007a986ccc711bebc58de6b074ba  top/final.gds
