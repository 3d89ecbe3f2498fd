0001-rtl-err-count-clear.patch
0002-model-bench-err-count-clear.patch
