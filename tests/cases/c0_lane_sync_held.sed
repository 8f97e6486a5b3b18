# recv_sync held in the first valid cycle after a gap
s/^      recv_sync <= raw_sync;$/      recv_sync <= recv_valid ? raw_sync : recv_sync;/
