# Leave the captured dispatch out of the partition's gate enable
/enable <=/,/;/ s/dispatch_valid || //
