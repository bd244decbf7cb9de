# expect: two responses on one group channel in one cycle
s/ChannelsFree() & first != second &/ChannelsFree() \&/
