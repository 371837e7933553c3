# chain 13 listed one flop short, its last flop dropped
!/^#/ && $1 == 13 {
    $3 = $3 - 1
    NF = NF - 1
}
{ print }
