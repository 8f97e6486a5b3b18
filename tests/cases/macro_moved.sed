# Move the register file of lane 5 up by one row
/g_lane\\\[5\\\]\.u_deskew_buffer\.u_memory\.u_ram fakeregfile_64x64/s/( \([0-9-]*\) \([0-9-]*\) )/( \1 3240 )/

# Drop everything after the components
/^END COMPONENTS/q
