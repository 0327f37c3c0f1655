s/^  PIN dec_valid$/  PIN dec_ready/
s/^  END dec_valid$/  END dec_ready/
