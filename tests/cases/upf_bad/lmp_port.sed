# Makes a power intent with the wrong isolation sense and one partition output left out of the clamp list
s/-isolation_sense low/-isolation_sense high/
/^  peer_rx_ready 1$/d
