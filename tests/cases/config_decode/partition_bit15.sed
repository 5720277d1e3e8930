s/assign word_partition = (word.address\[15:10\] == 6'b001000);/assign word_partition = (word.address[14:10] == 6'b001000);/
