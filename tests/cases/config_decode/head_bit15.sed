s/assign word_head = (word.address\[15:11\] == 5'b00001);/assign word_head = (word.address[14:11] == 5'b00001);/
