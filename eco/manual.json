{
  "reason": "The owner check's new pending term changes resp_accept_valid only when a response passes the owner check while its region is in the pending-invalidate list, which random patterns never reach, so flow/eco_points.py cannot see it. flow/eco_pending_net.py finds the two layout nets whose OR is c4_pending, and the ECO layout is proved against the 1.3 RTL.",
  "fixes": [
    {
      "load": [
        "u_place_addr.resp_accept_valid$_DFF_P_",
        "D"
      ],
      "op": "AND2",
      "helper": {
        "op": "NOR2",
        "inputs": [
          "_050245_",
          "_060052_"
        ]
      }
    }
  ]
}
