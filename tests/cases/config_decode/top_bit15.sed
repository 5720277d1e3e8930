s/assign word_top = (word.address\[15:8\] == 8'h00);/assign word_top = (word.address[14:8] == 8'h00);/
