s/assign word_table = word_head | word_chain;/assign word_table = word_head;/
