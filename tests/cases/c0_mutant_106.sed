# Survivor 106: the flush term of the buffer read stuck at 1
/assign do_read = /s/ \&\& !flush;$/ \&\& 1'b1;/
