s/assign word_chain = (word.address\[15:9\] == 7'b0001000);/assign word_chain = (word.address[14:9] == 7'b0001000);/
