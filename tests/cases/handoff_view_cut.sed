# Cut a Liberty view short after its library header
/^ *cell *(/,$d
