s/ < (ADDR_W+1)'(FREQ_QUEUE);/ <= (ADDR_W+1)'(FREQ_QUEUE);/
