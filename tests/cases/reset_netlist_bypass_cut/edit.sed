s/\.A(test_mode)/.A(1'b0)/
