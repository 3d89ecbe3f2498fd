0001-rtl-err-count-clear.patch
