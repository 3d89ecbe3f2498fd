0001-bench-seed26-survivors.patch
0002-ovf.patch
