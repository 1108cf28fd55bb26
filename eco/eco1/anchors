rtl/ptw.v miss_event_valid
rtl/ptw.v lookup_retry_valid
rtl/ptw_walker.v retry_here
