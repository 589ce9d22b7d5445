flush
